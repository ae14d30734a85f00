source [file join [file dirname [info script]] common.tcl]

# CORE CLOCK
# In high-rate mode the switch holds the clk_hi chain's gate open and the clk_lo chain's gate shut,
# so that clk_hi alone reaches the switch output.
set_case_analysis 1 [get_pins u_clock_switch.u_hi_gate.u_cell/GATE]
# The clk_lo chain's gate is shut in high-rate mode.
set_case_analysis 0 [get_pins u_clock_switch.u_lo_gate.u_cell/GATE]
# The core clock is named at the switch output and traced through the gates alone, not through
# the chains' enable registers.
create_generated_clock -name core_clk -source [get_ports clk_hi] -master_clock clk_hi -divide_by 1 -combinational \
    [get_pins u_clock_switch.u_output_or.u_cell/X]
set_clock_uncertainty -setup $hi_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source [file join [file dirname [info script]] functional.tcl]

# CORE CROSSINGS
# The core clock comes from clk_hi here, so the decoder FIFOs between clk_hi and the core are
# timed as synchronous paths and need no exception. The clk_lo chain's enable reaches the core's
# rate synchronizer, bounded to one core period.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks core_clk]
# The core synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks core_clk]
# Ingress FIFO write pointers (Gray), TDC time (Gray) and its valid flag, reset handshakes and
# the discard acknowledge into the core. With one core period as the bound, the bits of a Gray
# word reach the first stage less than one period apart.
set_max_delay [expr {min($hi_period, 10.0)}] -ignore_clock_latency -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# The core synchronizers resolve whatever they sample, so no hold is required.
set_false_path -hold -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# Read pointers (Gray), the discard request, reset handshakes and the core reset's assertion
# into the tdc side, bounded to one core period, the faster clock.
set_max_delay [expr {min($hi_period, 10.0)}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tdc_clk]
# The tdc_clk synchronizers resolve whatever they sample, so no hold is required.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tdc_clk]
# Register requests (a toggle with held address and data) into the core, bounded to one core
# period.
set_max_delay [expr {min($hi_period, 20.0)}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The request toggle is synchronized and the held data is read only after it, so no hold is
# required.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledges (a toggle with held read data) and the core's ready flag back to the register
# port, bounded to one core period.
set_max_delay [expr {min($hi_period, 20.0)}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The acknowledge toggle is synchronized and the held data is read only after it, so no hold is
# required.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
