set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/place.odb
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# SLOW CORNER, IDEAL CLOCKS
set_timing_derate -early [expr {1.0 - $::env(DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(DERATE)}]
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $reports/timing_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/timing_endpoints.rpt
report_checks -path_delay min -group_path_count 5 > $reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_electrical.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set spares 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
        incr spares
    } else {
        incr cells
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $reports/timing.txt w]
puts $summary "placed_cells $cells"
puts $summary "spare_cells $spares"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $summary
