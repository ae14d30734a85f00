source [file join [file dirname [info script]] common.tcl]

# SCAN CLOCK
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST MODE
# With scan_mode at 1 the test muxes pass scan_clk and the reset synchronizers pass their raw
# pins, so neither shift nor capture resets a domain. scan_en stays free, so that shift, capture
# and its own change between them are all timed.
set_case_analysis 1 [get_ports scan_mode]
# tdc_clk and hclk reach nothing but their test muxes in shift, which pass scan_clk, so they
# are held still here.
set_case_analysis 0 [get_ports {tdc_clk hclk}]

# The timer's clock network does not follow the select's case value into these muxes, and would
# give every scan flop clk_hi or clk_lo as well as scan_clk. The arcs from the functional clocks
# are cut by name, which is what scan_mode already does.
set_disable_timing -from A0 -to X [get_cells {u_core_test_mux.u_cell u_dec_test_mux.u_cell}]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN PORTS
# scan_en reaches every scan flop's SCE pin and every clock gate's test enable, and its change must
# arrive within the same budget as the chains' inputs.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 16.0 $scan_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $scan_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 16.0 $scan_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $scan_outputs

# FUNCTIONAL PORTS
# Every port register runs on scan_clk in shift, so the functional ports take the scan budget.
set port_inputs [concat $tdc_inputs $dec_inputs $ahb_inputs]
set port_outputs [concat $tdc_outputs $dec_outputs $ahb_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 16.0 $port_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $port_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 16.0 $port_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $port_outputs

# RESETS
# In test each reset pin reaches its whole domain through the synchronizer's bypass. The input
# delays only give the timer a start, and each pin is bounded to one period of the fastest clock
# that it reaches.
set_input_delay 0.0 -clock scan_clk [get_ports {core_rst_n tdc_rst_n dec_rst_n hresetn}]
# core_rst_n also reaches the switch chains' synchronizers, on clk_hi and clk_lo.
set_max_delay $hi_period -ignore_clock_latency -from [get_ports core_rst_n]
# Resets are held inactive through shift and capture, so the pin has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]
# tdc_rst_n, dec_rst_n and hresetn reach scan_clk flops alone in shift.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {tdc_rst_n dec_rst_n hresetn}]
# Resets are held inactive through shift and capture, so the pins have no hold requirement.
set_false_path -hold -from [get_ports {tdc_rst_n dec_rst_n hresetn}]

# SWITCH CROSSINGS
# The switch chains and dividers keep their own clocks in shift. RATE select comes from a
# register on scan_clk here, bounded to one clk_hi period.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_hi]
# The chain's synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_hi]
# The clk_hi chain's enable and divided clock into registers on scan_clk.
set_max_delay $hi_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks scan_clk]
# The receiving synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks scan_clk]
# RATE select into the clk_lo chain, bounded to one clk_lo period, the faster clock.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_lo]
# The chain's synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_lo]
# The clk_lo chain's enable and divided clock into registers on scan_clk.
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks scan_clk]
# The receiving synchronizer resolves whatever it samples, so no hold is required.
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks scan_clk]
