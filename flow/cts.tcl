set_thread_count $::env(THREADS)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONSTRAINTS FOR THE TREE
# The tree is built in the main mode at the slow corner.
set main_mode [lindex $::env(TIMING_MODES) 0]
read_sdc $::env(CONSTRAINTS_DIR)/$main_mode.sdc
define_scene ${main_mode}_slow -mode default -liberty $::env(SLOW_LIBS)

# scan_clk is let through the test muxes while the trees are built, so that the tree balances every
# register in shift too. It then delays scan_clk ahead of the short hclk tree, and the functional
# trees keep their own latency.
unset_case_analysis [get_ports {scan_mode scan_clk}]
create_clock -name scan_clk -period $::env(SCAN_PERIOD) [get_ports scan_clk]
set_clock_groups -asynchronous -group scan_clk

# Each SRAM's read data goes straight into a register beside it, so its clock pin is built to arrive
# ahead of the flops of its branch. That keeps the read path whole and eases hold into its inputs.
set macro_clocks [get_pins -of_objects [get_cells -filter "is_memory==1||is_macro==1" *] -filter "is_register_clock==1"]
set_clock_latency -$::env(CTS_MACRO_LEAD) $macro_clocks

# CLOCK TREES
# The glitch-free mux, test muxes and root gates stay single and in place, so the trees of core_clk,
# clk_hi, tdc_clk and hclk start at the die centre. Leaves drive at most eight pins, the kit's fanout
# limit.
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) \
    -no_gate_clones -latency_as_skew
report_clock_skew > $::env(FLOW_DIR)/reports/cts_skew.rpt

# PROPAGATED CLOCKS IN EVERY MODE
source flow/scenes.tcl
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# REPORTS
set reports $::env(FLOW_DIR)/reports
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes $slow_scenes > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes $slow_scenes > $reports/cts_hold_slow.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes $fast_scenes > $reports/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.txt

set summary [open $reports/cts.txt w]
puts $summary [format "setup_wns_slow_ns %.3f" [worst_of max $slow_scenes]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_slow_ns %.3f" [worst_of min $slow_scenes]]
puts $summary [format "hold_wns_fast_ns %.3f" [worst_of min $fast_scenes]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $summary

write_db $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def
