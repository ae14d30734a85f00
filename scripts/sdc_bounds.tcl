# SDC BOUNDS
# Reads each mode's constraints at the clk_hi period given as the first argument, with the timer's
# commands replaced by procedures that only record their arguments, and prints every period,
# setup uncertainty, port budget and max delay with what it applies to.
set ::CLK_HI_PERIOD [lindex $argv 0]
set modes [lrange $argv 1 end]
set ::mode ""

proc record {kind value args} {
    puts [format "%-10s %-22s %8.3f  %s" $::mode $kind $value [join $args " "]]
}

proc object {kind names} {
    return "$kind:[join $names ,]"
}

foreach command {get_ports get_pins get_cells get_clocks get_nets} {
    proc $command {args} "return \[object [string range $command 4 end] \[lsearch -all -inline -not -glob \$args -*\]\]"
}
proc all_inputs {} { return "all_inputs" }
proc all_outputs {} { return "all_outputs" }
proc all_clocks {} { return "all_clocks" }
proc get_fanout {args} { return "stitched" }
proc at_mean_arrival {clock} { return [list -clock $clock] }

proc option {words name} {
    set index [lsearch -exact $words $name]
    return [expr {$index < 0 ? "" : [lindex $words $index+1]}]
}

proc create_clock {args} {
    record period [option $args -period] [option $args -name]
}
proc create_generated_clock {args} {}
proc set_clock_uncertainty {args} {
    if {"-setup" in $args} {
        record setup_uncertainty [lindex $args 1] [lindex $args end]
    }
}
proc set_max_delay {args} {
    set from [option $args -from]
    set to [option $args -to]
    set through [option $args -through]
    record max_delay [lindex $args 0] {*}[expr {$from ne "" ? "from $from" : ""}] \
        {*}[expr {$to ne "" ? "to $to" : ""}] {*}[expr {$through ne "" ? "through $through" : ""}]
}
proc set_input_delay {args} {
    if {"-max" in $args} {
        record input_delay [option $args -max] [lindex $args end]
    }
}
proc set_output_delay {args} {
    if {"-max" in $args} {
        record output_delay [option $args -max] [lindex $args end]
    }
}
foreach command {set_false_path set_multicycle_path set_case_analysis set_propagated_clock set_timing_derate set_driving_cell
                 set_load set_clock_groups set_disable_timing unset_case_analysis} {
    proc $command {args} {}
}

# The sign-off's helper procedures are stood in for above.
rename source tcl_source
proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        uplevel #0 [list tcl_source $path]
    }
}

foreach ::mode $modes {
    source constraints/$::mode.sdc
}
