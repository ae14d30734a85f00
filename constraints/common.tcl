source /opt/signoff/sdc.tcl

# GRADE
# The grade sets the clk_hi period, 9.009 ns at 111 MHz and 8.0 ns at 125 MHz, as the Tcl or
# environment variable CLK_HI_PERIOD. The setup uncertainty (3%), the decoder budgets (half a
# period, to 0.1 ns) and every bound that one clk_hi period sets follow it.
if {![info exists ::CLK_HI_PERIOD]} {
    set ::CLK_HI_PERIOD [expr {[info exists ::env(CLK_HI_PERIOD)] ? $::env(CLK_HI_PERIOD) : 9.009}]
}
set hi_period [expr {double($::CLK_HI_PERIOD)}]
set hi_uncertainty [expr {0.03 * $hi_period}]
set dec_budget [expr {round($hi_period * 5.0) / 10.0}]

# SWITCH CLOCKS
create_clock -name clk_hi -period $hi_period [get_ports clk_hi]
create_clock -name clk_lo -period 25.0 [get_ports clk_lo]
set_clock_uncertainty -setup $hi_uncertainty [get_clocks clk_hi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_hi]
set_clock_uncertainty -setup 0.75 [get_clocks clk_lo]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lo]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT GROUPS
# hburst, hprot, hmastlock and htrans[0] are accepted and never read, so they carry no delay. The
# router's timer takes such a port, once it has a delay after the tree, for an unconstrained
# endpoint.
set tdc_inputs [get_ports {tdc_valid[*] tdc_data[*]}]
set tdc_outputs [get_ports {tdc_ready[*]}]
set dec_inputs [get_ports {dec_symbol_ready dec_extrinsic_valid dec_extrinsic_data[*] dec_extrinsic_last \
    dec_extrinsic_tag[*]}]
set dec_outputs [get_ports {dec_symbol_valid dec_symbol_data[*] dec_symbol_last dec_symbol_tag[*] \
    dec_extrinsic_ready}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[1] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

# SWITCH CHAIN CROSSINGS
# Each chain's enable is read by the other chain's falling-edge synchronizer. Every crossing in
# these files is bounded to one period of the faster of its two clocks, here clk_hi, so that a
# first stage always samples a value that settled within one period.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
# The clk_lo synchronizer resolves whatever it samples, so no hold is required of the crossing.
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
# The clk_lo chain's enable into the clk_hi chain, bounded like the other direction.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
# The clk_hi synchronizer resolves whatever it samples, so no hold is required of the crossing.
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]
