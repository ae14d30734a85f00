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

# SRAM CLOCK LEAD
# The tree builder meets the lead above unevenly, and placement estimates misjudge the trunks by
# over 0.2 ns, so each SRAM is measured on global routes against the registers that capture its read
# data, in the rate modes at both corners. An SRAM that leads them by less than CTS_MACRO_MARGIN
# percent of its own latency takes its clock from the next net up its tree with the same polarity.
# That drops one or two of its own stages and no other sink moves.
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    set arrival ""
    foreach {- rise fall} [regexp -all -inline {\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $text] {
        foreach value [list $rise $fall] {
            if {[string is double -strict $value] && ($arrival eq "" || $value < $arrival)} {
                set arrival $value
            }
        }
    }
    return $arrival
}

proc macro_leads {macro_pins scenes} {
    set leads {}
    foreach pin $macro_pins {
        set captures [dict create]
        foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            set register [get_cells -of_objects [get_property $path endpoint]]
            foreach clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock==1"] {
                dict set captures [get_full_name $clock_pin] $clock_pin
            }
        }
        if {[dict size $captures] == 0} {
            continue
        }
        foreach scene $scenes {
            set own [clock_arrival $pin $scene]
            set earliest ""
            dict for {name capture} $captures {
                set value [clock_arrival $capture $scene]
                if {$value ne "" && ($earliest eq "" || $value < [lindex $earliest 0])} {
                    set earliest [list $value $name]
                }
            }
            if {$own eq "" || $earliest eq ""} {
                error "no clock arrival at [get_full_name $pin] or its capture registers in $scene"
            }
            set lead [expr {[lindex $earliest 0] - $own}]
            set short [expr {$lead < $::env(CTS_MACRO_MARGIN) / 100.0 * $own}]
            lappend leads [list [get_full_name $pin] $scene $own {*}$earliest $lead $short]
        }
    }
    return $leads
}

proc tree_stage_input {stage} {
    foreach term [$stage getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
}

proc tree_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc clock_tap {pin_name} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set net [$iterm getNet]
    set inverted 0
    while {1} {
        set stage [tree_net_driver $net]
        if {$stage eq ""} {
            return ""
        }
        set library_cell [lindex [get_lib_cells */[[$stage getMaster] getName]] 0]
        if {[get_property $library_cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![get_property $library_cell is_buffer]} {
            return ""
        }
        set input ""
        foreach term [$stage getITerms] {
            if {[$term isInputSignal]} {
                set input $term
            }
        }
        set net [$input getNet]
        if {!$inverted} {
            return [list $net "[$stage getName]/[[$input getMTerm] getName]"]
        }
    }
}

proc move_clock_tap {pin_name net} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $net

    # Stages left without a load
    set loose $leaf
    while {[llength [$loose getITerms]] == 1} {
        set stage [tree_net_driver $loose]
        set next [tree_stage_input $stage]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $loose
        set loose $next
    }
    return [$net getName]
}

# The latest register clock pin of each clock, over every scene, bounds how early an SRAM may be
# clocked within the domain's skew.
proc latest_register_arrivals {} {
    set latest [dict create]
    foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock==1"] {
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
                dict set latest $name $arrival
            }
        }
    }
    return $latest
}

# Global routes for the measurement alone; the routing stage routes again from the start.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

set lead_scenes {}
foreach mode $::env(CLOCK_LIMIT_MODES) {
    lappend lead_scenes ${mode}_slow ${mode}_fast
}
set macro_pins [get_pins -of_objects [get_cells -filter "is_memory==1||is_macro==1" *] -filter "is_register_clock==1"]
set leads [macro_leads $macro_pins $lead_scenes]
set moves {}
set held_back {}
for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
    set short {}
    foreach lead $leads {
        if {[lindex $lead 6]} {
            lappend short [lindex $lead 0]
        }
    }
    if {[llength $short] == 0} {
        break
    }
    # A move that would take an SRAM further ahead than the skew budget less a guard is not made.
    set latest [latest_register_arrivals]
    set allowed {}
    foreach pin_name [lsort -unique $short] {
        set tap [clock_tap $pin_name]
        if {$tap eq ""} {
            continue
        }
        set tap_arrival ""
        foreach scene $lead_scenes {
            set value [clock_arrival [get_pins [lindex $tap 1]] $scene]
            if {$value ne "" && ($tap_arrival eq "" || $value > $tap_arrival)} {
                set tap_arrival $value
            }
        }
        set spread 0.0
        foreach clock [get_property [get_pins $pin_name] clocks] {
            set name [get_name $clock]
            if {[dict exists $latest $name]} {
                set spread [expr {max($spread, [dict get $latest $name] - $tap_arrival)}]
            }
        }
        if {$tap_arrival eq "" || $spread > $::env(CLOCK_SKEW_LIMIT) - $::env(CTS_MACRO_SKEW_GUARD)} {
            lappend held_back [format "kept %s: its tap would leave %.3f ns of skew" $pin_name $spread]
            continue
        }
        lappend held_back [format "moved %s: its tap leaves %.3f ns of skew" $pin_name $spread]
        lappend allowed [list $pin_name [lindex $tap 0]]
    }
    if {[llength $allowed] == 0} {
        break
    }
    global_route -start_incremental
    foreach move $allowed {
        lappend moves [list [lindex $move 0] [move_clock_tap {*}$move]]
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    set leads [macro_leads $macro_pins $lead_scenes]
}

# Lead report
set lead_report [open $::env(FLOW_DIR)/reports/cts_macro_lead.rpt w]
puts $lead_report [format "%-52s %-15s %8s %8s %8s  %s" "macro clock pin" scene latency capture lead "earliest capture register"]
foreach lead $leads {
    lassign $lead pin_name scene own capture capture_pin value short
    puts $lead_report [format "%-52s %-15s %8.3f %8.3f %8.3f  %s%s" $pin_name $scene $own $capture $value \
        $capture_pin [expr {$short ? "  SHORT" : ""}]]
}
puts $lead_report ""
foreach move $moves {
    puts $lead_report "moved [lindex $move 0] to [lindex $move 1]"
}
foreach line [lsort -unique $held_back] {
    puts $lead_report $line
}
close $lead_report

# The repairs below keep to placement estimates.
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
