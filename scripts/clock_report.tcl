set_thread_count $::env(THREADS)

# LIBRARIES OF THE CORNER
set corner $::env(CLOCK_CORNER)
set libraries $::env([string toupper $corner]_LIBS)
foreach lib $libraries {
    read_liberty $lib
}

# LAYOUT
set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $layout
}

# CONSTRAINTS
# A clock-path slew limit is noted as the SDC sets it, so that the tree's pins can be held to it.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        foreach word $args {
            if {[string is double -strict $word]} {
                set ::clock_slew_limit $word
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# PARASITICS
# A routed layout is extracted; a placed one, such as a trial tree, gets estimates.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set spef [file join [file dirname $::env(CLOCK_REPORT)] [file rootname [file tail $::env(CLOCK_REPORT)]].spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}

# CLOCK NETWORK
# Each clock pin of a register or macro is found by walking the clock nets from the clock ports.
# The branch of a sink is the last root gate or test mux on its way, so that the core branches
# and the other trees can be told apart.
proc branch_name {inst} {
    set name [$inst getName]
    if {[regexp {^u_(gate_\w+|\w+_test_mux)\.} $name -> branch]} {
        return $branch
    }
    return ""
}

set tree_pins {}
set sink_branch [dict create]
set visited [dict create]
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend queue [list [$port getNet] [get_full_name $source]]
        }
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net branch
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        lappend tree_pins $pin_name
        if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
            dict set sink_branch $pin_name $branch
            continue
        }
        set next [branch_name $inst]
        if {$next eq ""} {
            set next $branch
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend queue [list [$output getNet] $next]
            }
        }
    }
}

# LATENCY OF EACH SINK
# The latency of a pin is the arrival of the clock edge that leaves the source at time zero, the
# rising one unless the path inverts. Late and early arrivals carry the SDC's derates.
proc latency {pin kind} {
    expr {min([get_property $pin arrival_${kind}_rise], [get_property $pin arrival_${kind}_fall])}
}

set domains [dict create]
set unclocked {}
foreach pin_name [dict keys $sink_branch] {
    set pin [get_pins $pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        lappend unclocked $pin_name
        continue
    }
    set late [latency $pin max]
    set early [latency $pin min]
    foreach clock $clocks {
        dict lappend domains [get_name $clock] [list $pin_name $late $early]
    }
}

# LIMITS
# The limits hold in the rate modes at their own corner; other corners and scan shift are reported.
set held [expr {$corner eq $::env(CLOCK_LIMIT_CORNER) && $::env(CLOCK_MODE) in $::env(CLOCK_LIMIT_MODES)}]
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set failures {}

set report [open $::env(CLOCK_REPORT) w]
puts $report "mode $::env(CLOCK_MODE) corner $corner layout [file tail $layout] parasitics [expr {$routed ? "extracted" : "estimated"}]"
puts $report ""
puts $report [format "%-10s %6s %8s %8s %8s %8s  %s" clock sinks early late_min late_max skew "latest sink"]
dict for {clock sinks} $domains {
    set sinks [lsort -real -index 1 $sinks]
    set first [lindex $sinks 0]
    set last [lindex $sinks end]
    set early [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 2 }]]
    set skew [expr {[lindex $last 1] - [lindex $first 1]}]
    puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock [llength $sinks] $early \
        [lindex $first 1] [lindex $last 1] $skew [lindex $last 0]]
    if {$held && [lindex $last 1] > $insertion_limit} {
        lappend failures [format "%s insertion %.3f ns over %.3f at %s" $clock [lindex $last 1] $insertion_limit [lindex $last 0]]
    }
    if {$held && $skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.3f" $clock $skew $skew_limit]
    }
}
foreach pin_name $unclocked {
    lappend failures "no clock reaches $pin_name"
}

# LATENCY BY BRANCH
puts $report ""
puts $report [format "%-10s %-20s %6s %8s %8s" clock branch sinks late_min late_max]
dict for {clock sinks} $domains {
    set by_branch [dict create]
    foreach sink $sinks {
        dict lappend by_branch [dict get $sink_branch [lindex $sink 0]] [lindex $sink 1]
    }
    foreach branch [lsort [dict keys $by_branch]] {
        set values [dict get $by_branch $branch]
        puts $report [format "%-10s %-20s %6d %8.3f %8.3f" $clock $branch [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# MACRO CLOCK PINS AGAINST THEIR CAPTURE REGISTERS
# A macro's read data must be captured by a register clocked no earlier than the macro.
puts $report ""
puts $report [format "%-52s %8s %8s %8s  %s" "macro clock pin" latency capture margin "earliest capture register"]
set macro_pins {}
foreach pin_name [dict keys $sink_branch] {
    if {[[[$block findInst [file dirname $pin_name]] getMaster] isBlock]} {
        lappend macro_pins $pin_name
    }
}
foreach pin_name [lsort $macro_pins] {
    set inst [file dirname $pin_name]
    set paths [find_timing_paths -from [get_pins $pin_name] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
    set own [latency [get_pins $pin_name] max]
    set earliest ""
    foreach path $paths {
        set capture [[$block findInst [file dirname [get_full_name [get_property $path endpoint]]]] getName]
        foreach clock_pin [get_pins -quiet -of_objects [get_cells $capture] -filter "is_register_clock==1"] {
            set value [latency $clock_pin max]
            if {$earliest eq "" || $value < [lindex $earliest 1]} {
                set earliest [list $capture $value]
            }
        }
    }
    if {$earliest eq ""} {
        puts $report [format "%-52s %8.3f %8s %8s  %s" $pin_name $own - - "no read path"]
        continue
    }
    set margin [expr {[lindex $earliest 1] - $own}]
    puts $report [format "%-52s %8.3f %8.3f %8.3f  %s" $pin_name $own [lindex $earliest 1] $margin [lindex $earliest 0]]
    if {$held && $margin < 0} {
        lappend failures [format "%s arrives %.3f ns after its capture register %s" $pin_name [expr {-$margin}] [lindex $earliest 0]]
    }
}

# SLEW ON THE TREE
if {$clock_slew_limit ne ""} {
    set worst ""
    set over 0
    foreach pin_name [lsort -unique $tree_pins] {
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$worst eq "" || $slew > [lindex $worst 1]} {
            set worst [list $pin_name $slew]
        }
        if {$slew > $clock_slew_limit} {
            incr over
            lappend failures [format "clock slew %.3f ns over %.3f at %s" $slew $clock_slew_limit $pin_name]
        }
    }
    puts $report ""
    puts $report [format "clock tree pins %d, limit %.3f ns, worst %.3f ns at %s, %d over" \
        [llength [lsort -unique $tree_pins]] $clock_slew_limit [lindex $worst 1] [lindex $worst 0] $over]
} else {
    puts $report ""
    puts $report "the SDC sets no clock-path slew limit"
}

# PATHS BETWEEN BRANCHES
# Worst setup and hold slack from each branch to each other one, which is where the tree's skew
# and its variation between branches land.
if {[info exists ::env(CLOCK_BRANCH_PATHS)] && $::env(CLOCK_BRANCH_PATHS)} {
    set by_branch [dict create]
    dict for {pin_name branch} $sink_branch {
        dict lappend by_branch $branch [file dirname $pin_name]
    }
    set branches [lsort [dict keys $by_branch]]
    puts $report ""
    puts $report [format "%-20s %-20s %8s %8s  %s" from to setup hold clocks]
    foreach from $branches {
        set starts [get_cells [lsort -unique [dict get $by_branch $from]]]
        foreach to $branches {
            if {$from eq $to} {
                continue
            }
            set ends [get_cells [lsort -unique [dict get $by_branch $to]]]
            set slacks {}
            set clocks ""
            foreach kind {max min} {
                set paths [find_timing_paths -from $starts -to $ends -path_delay $kind -group_path_count 1]
                if {[llength $paths] == 0} {
                    lappend slacks -
                    continue
                }
                set path [lindex $paths 0]
                lappend slacks [format %.3f [get_property $path slack]]
                set clocks "[get_name [get_property $path startpoint_clock]] to [get_name [get_property $path endpoint_clock]]"
            }
            if {$clocks ne ""} {
                puts $report [format "%-20s %-20s %8s %8s  %s" $from $to {*}$slacks $clocks]
            }
        }
    }
}

# RESULT
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "RESULT FAIL" : "RESULT PASS"}]
close $report

if {[llength $failures]} {
    exit 1
}
