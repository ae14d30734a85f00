# TWO-CYCLE RING READ
# For the rate modes only. In scan capture the chains drive the SRAM enables, so the idle cycle
# that these exceptions rely on is not kept there.
set ring_sram_clocks [get_pins u_symbol_ring.g_ram*.u_ring_ram.u_cell/A_CLK]
set ring_read_registers [get_cells u_symbol_ring.g_ram*.u_ring_ram.read_data*]
# A ring SRAM's access is longer than a core cycle, so its read register loads only at the second
# edge after the access, and the RTL asserts that the SRAM stays disabled at the edge between.
set_multicycle_path -setup 2 -from $ring_sram_clocks -to $ring_read_registers
# The register loads nothing at the edge between, so hold is checked against the launch edge.
set_multicycle_path -hold 1 -from $ring_sram_clocks -to $ring_read_registers
