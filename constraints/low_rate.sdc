source [file join [file dirname [info script]] common.tcl]

# CORE CLOCK
# In low-rate mode the switch holds the clk_lo chain's gate open and the clk_hi chain's gate shut,
# so that clk_lo alone reaches the switch output.
set_case_analysis 0 [get_pins u_clock_switch.u_hi_gate.u_cell/GATE]
# The clk_lo chain's gate is open in low-rate mode.
set_case_analysis 1 [get_pins u_clock_switch.u_lo_gate.u_cell/GATE]
# The core clock is named at the switch output and traced through the gates alone, not through
# the chains' enable registers.
create_generated_clock -name core_clk -source [get_ports clk_lo] -master_clock clk_lo -divide_by 1 -combinational \
    [get_pins u_clock_switch.u_output_or.u_cell/X]
set_clock_uncertainty -setup 0.75 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source [file join [file dirname [info script]] functional.tcl]

# CORE CROSSINGS
# The decoder FIFOs send symbol read pointers, extrinsic write pointers and the drop and error
# counts (all Gray), reset handshakes and dec_rst_n's assertion on the core side's pointers into
# the core. The bound is one clk_hi period, the faster clock.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks core_clk]
# The core synchronizers resolve whatever they sample, so no hold is required.
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks core_clk]
# In the other direction go symbol write pointers and extrinsic read pointers (Gray), the
# extrinsic drop flag, reset handshakes and core_rst_n's assertion on the clk_hi side's pointers.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks clk_hi]
# The clk_hi synchronizers resolve whatever they sample, so no hold is required.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks clk_hi]
# Ingress FIFO write pointers (Gray), TDC time (Gray) and its valid flag, reset handshakes and
# the discard acknowledge into the core, bounded to one tdc_clk period, the faster clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# The core synchronizers resolve whatever they sample, so no hold is required.
set_false_path -hold -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# Read pointers (Gray), the discard request, reset handshakes and the core reset's assertion
# into the tdc side, bounded to one tdc_clk period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tdc_clk]
# The tdc_clk synchronizers resolve whatever they sample, so no hold is required.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tdc_clk]
# Register requests (a toggle with held address and data) into the core, bounded to one hclk
# period, the faster clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The request toggle is synchronized and the held data is read only after it, so no hold is
# required.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledges (a toggle with held read data) and the core's ready flag back to the register
# port, bounded to one hclk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The acknowledge toggle is synchronized and the held data is read only after it, so no hold is
# required.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
