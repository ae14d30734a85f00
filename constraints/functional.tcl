# INGRESS AND REGISTER PORT CLOCKS
create_clock -name tdc_clk -period 10.0 [get_ports tdc_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks tdc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tdc_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# TEST MODE
# Outside test the test muxes pass the functional clocks and the reset synchronizers their own
# outputs.
set_case_analysis 0 [get_ports scan_mode]
# Outside test the clock gates follow their enables and scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside test, and reaches nothing but the test muxes.
set_case_analysis 0 [get_ports scan_clk]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# INGRESS
set_input_delay {*}[at_mean_arrival tdc_clk] -max 4.0 $tdc_inputs
set_input_delay {*}[at_mean_arrival tdc_clk] -min 0.0 $tdc_inputs
set_output_delay {*}[at_mean_arrival tdc_clk] -max 4.0 $tdc_outputs
set_output_delay {*}[at_mean_arrival tdc_clk] -min 0.0 $tdc_outputs

# DECODER
set_input_delay {*}[at_mean_arrival clk_hi] -max $dec_budget $dec_inputs
set_input_delay {*}[at_mean_arrival clk_hi] -min 0.0 $dec_inputs
set_output_delay {*}[at_mean_arrival clk_hi] -max $dec_budget $dec_outputs
set_output_delay {*}[at_mean_arrival clk_hi] -min 0.0 $dec_outputs

# REGISTER PORT
set_input_delay {*}[at_mean_arrival hclk] -max 8.0 $ahb_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 8.0 $ahb_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $ahb_outputs

# RESETS
# A reset pin asserts asynchronously and is released through a synchronizer in each domain. Its
# input delay only gives the timer a start on its domain's clock. The bound is the set_max_delay
# of each pin, one period of the fastest clock that it reaches.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock tdc_clk [get_ports tdc_rst_n]
set_input_delay 0.0 -clock clk_hi [get_ports dec_rst_n]
# core_rst_n reaches the switch chains' synchronizers on clk_hi and clk_lo, the core's reset
# synchronizer and, as data, the register port's reset monitor on hclk.
set_max_delay $hi_period -ignore_clock_latency -from [get_ports core_rst_n]
# Release is resynchronized in every domain, so the pin has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# tdc_rst_n reaches the tdc_clk reset synchronizer alone.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports tdc_rst_n]
# Release is resynchronized, so the pin has no hold requirement.
set_false_path -hold -from [get_ports tdc_rst_n]
# dec_rst_n reaches the decoder side's clk_hi reset synchronizer alone.
set_max_delay $hi_period -ignore_clock_latency -from [get_ports dec_rst_n]
# Release is resynchronized, so the pin has no hold requirement.
set_false_path -hold -from [get_ports dec_rst_n]
# hresetn is released synchronously to hclk, as the AHB-Lite protocol requires of the bus's reset
# controller, so it is an hclk input with the bus's budget. Besides the hclk reset synchronizer
# it clears the bus phase and ready registers directly, whose release is timed by recovery and
# removal checks against that budget.
set_input_delay {*}[at_mean_arrival hclk] -max 8.0 [get_ports hresetn]
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 [get_ports hresetn]

# SCAN CHAINS
# The layout flow stitches the chains after global placement. Until then scan_in drives nothing
# and there is no lockup latch, so these bounds wait for the stitched netlist.
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]} {
    set_input_delay 0.0 -clock core_clk [get_ports {scan_in[*]}]
    # Outside shift a chain's input is ignored, so it is a static input, bounded to one clk_hi
    # period, the fastest clock at a chain's first flop. The input delay above only gives the
    # timer a start.
    set_max_delay $hi_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Static outside shift, so no hold requirement.
    set_false_path -hold -from [get_ports {scan_in[*]}]
}
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
    # Where a chain changes clock tree it passes a lockup latch, and the link may join unrelated
    # clocks. It is bounded like a crossing, to one clk_hi period.
    set_max_delay $hi_period -ignore_clock_latency -through $lockups
    # Outside shift every scan flop takes its functional input (scan_en is 0 above), so the link
    # is never read and has no hold requirement. scan_shift times its hold.
    set_false_path -hold -through $lockups
}

# REGISTER PORT CROSSINGS
# RATE select into both switch chains, and the chains' enables and divided clocks back to the
# register port's synchronizers. Bounded to one clk_hi period.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_hi]
# The chain's synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_hi]
# The clk_hi chain's enable and divided clock into the register port's synchronizers.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks hclk]
# The hclk synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks hclk]
# RATE select into the clk_lo chain, bounded to one hclk period, the faster of the two.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_lo]
# The chain's synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_lo]
# The clk_lo chain's enable and divided clock into the register port's synchronizers.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks hclk]
# The hclk synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks hclk]

# RING READ
source [file join [file dirname [info script]] ring_read.tcl]
