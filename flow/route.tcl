set_thread_count $::env(THREADS)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/cts.odb
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(FLOW_DIR)/reports

# GLOBAL ROUTE
# Signals and clocks stay on Metal2 to Metal5. Capacity is held back most on Metal2, where the cells'
# pins are reached, and on Metal3, which keeps detailed routing short. The read data of the lower ring
# rows passes the macro rows in the gaps between the columns and along the east edge.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_slack.rpt
report_worst_slack -min >> $reports/global_route_slack.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# The sign-off's slow corner scales the extracted capacitance by 1.12, so each capacitance limit is
# held with a margin here and in the repair on extracted wires below: a repair buffer driving 870 um
# of wire had 284 fF extracted, within the limit of 300 fF, and 318 fF at the sign-off.
repair_design -cap_margin $::env(ROUTE_CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

set congestion [open $reports/congestion_repair.rpt]
set congested [regexp -all -line {^violation type} [read $congestion]]
close $congestion
set summary [open $reports/global_route.txt w]
puts $summary "congested_gcell_edges $congested"
puts $summary [format "setup_wns_slow_ns %.3f" [worst_of max $slow_scenes]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_slow_ns %.3f" [worst_of min $slow_scenes]]
puts $summary [format "hold_wns_fast_ns %.3f" [worst_of min $fast_scenes]]
close $summary
write_db $::env(FLOW_DIR)/global_route.odb

# FILL
# Filler cells alone, since the kit's decap cells break Metal1 spacing beside some cells. They go in
# before detailed routing, which then routes around them.
filler_placement $::env(FILL_CELLS)
check_placement

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Extraction takes hold about 0.08 ns below the estimates of global routing, most of it into the
# SRAMs at the fast corner, so hold is repaired once more on the routed layout. The repair routes
# its changes and puts the fillers back.
repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -cap_margin $::env(ROUTE_CAP_MARGIN)]
check_placement
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def
