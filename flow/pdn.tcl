set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps through via stacks. Metal5 straps of the other net would cut
# those stacks, so Metal5 carries supply only over the SRAMs. The block's supply pins are its TopMetal1
# straps, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TOPMETAL1_WIDTH) -pitch $::env(GRID_TOPMETAL1_PITCH) \
    -offset [expr {$::env(GRID_TOPMETAL1_PITCH) / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as upright Metal4 stripes, so Metal5 straps cross them and
# carry them to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [list $::env(RING_MACRO) $::env(HISTOGRAM_MACRO)] -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(GRID_MACRO_METAL5_WIDTH) -pitch $::env(GRID_MACRO_METAL5_PITCH) \
    -offset [expr {$::env(GRID_MACRO_METAL5_PITCH) / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(FLOW_DIR)/pdn.odb
write_def $::env(FLOW_DIR)/pdn.def
