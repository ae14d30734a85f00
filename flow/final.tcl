set_thread_count $::env(THREADS)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/route.odb
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(FLOW_DIR)/reports

# CHECKS
check_placement
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/final_drc.rpt
set markers [open $reports/final_drc.rpt]
set router_markers [regexp -all -line {^violation type} [read $markers]]
close $markers
check_antennas -report_file $reports/final_antennas.rpt

# VIEWS
# The layout is written before extraction, which drops the router's patches.
set final $::env(FINAL_DIR)
file mkdir $final
write_db $::env(FLOW_DIR)/final.odb
write_def $final/$::env(DESIGN_TOP).def
write_verilog $final/$::env(DESIGN_TOP).v
write_verilog -include_pwr_gnd $final/$::env(DESIGN_TOP)_power.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN_TOP).spef
read_spef $final/$::env(DESIGN_TOP).spef

# TIMING
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes $slow_scenes -fields {slew cap fanout} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes $slow_scenes > $reports/final_hold_slow.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes $fast_scenes > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_latency > $reports/final_latency.rpt

# CELLS AND WIRE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set spares 0
set fillers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller]} {
        incr fillers
    } elseif {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
        incr spares
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set wire 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wire [[$net getWire] getLength]
    }
}

set summary [open $reports/final.txt w]
puts $summary "cells $cells"
puts $summary "spare_cells $spares"
puts $summary "fillers $fillers"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "wire_length_um %.0f" [expr {double($wire) / $dbu}]]
puts $summary "router_markers $router_markers"
puts $summary "wiring_faults $wiring_faults"
foreach scene [concat $slow_scenes $fast_scenes] {
    puts $summary [format "setup_wns_%s_ns %.3f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "hold_wns_%s_ns %.3f" $scene [worst_slack -min -scene $scene]]
}
puts $summary [format "setup_wns_slow_ns %.3f" [worst_of max $slow_scenes]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_wns_slow_ns %.3f" [worst_of min $slow_scenes]]
puts $summary [format "hold_wns_fast_ns %.3f" [worst_of min $fast_scenes]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $summary
