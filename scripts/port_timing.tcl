set_thread_count $::env(THREADS)
foreach lib $::env([string toupper $::env(PORT_CORNER)]_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)

# UNCERTAINTY
# A timing model leaves clock uncertainty to the design that reads it, so it is taken out here too.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
    set_clock_uncertainty -hold 0.0 $clock
}

# PORT TIMING
set report [open $::env(PORT_REPORT) w]
foreach clock [all_clocks] {
    puts $report [join [list clock [get_name $clock] [get_property $clock period]] \t]
}
foreach port [all_inputs] {
    set row [list input [get_name $port]]
    foreach property {slack_max_rise slack_max_fall arrival_max_rise arrival_max_fall
                      slack_min_rise slack_min_fall arrival_min_rise arrival_min_fall} {
        lappend row [get_property $port $property]
    }
    puts $report [join $row \t]
}
foreach port [all_outputs] {
    set row [list output [get_name $port]]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        lappend row [get_property $port $property]
    }
    puts $report [join $row \t]
}
close $report
