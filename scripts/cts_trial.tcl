# TREE TRIAL
# Builds the clock trees on the final placement as the tree stage does, with the SRAM lead and the
# tree builder's options taken from the environment, and reports from placement estimates at the
# slow corner in high_rate: the latest register clock pin of each clock, the arrival at each root
# gate, each SRAM clock pin against its earliest capture register, and the ring read paths' slack.
# With TRIAL_READ_SKEW set the ring read registers get delay cells after the tree, and with
# TRIAL_DB set the trial tree is written there for the clock report.
set_thread_count $::env(THREADS)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set main_mode [lindex $::env(TIMING_MODES) 0]
read_sdc $::env(CONSTRAINTS_DIR)/$main_mode.sdc
define_scene ${main_mode}_slow -mode default -liberty $::env(SLOW_LIBS)
if {$::env(TRIAL_SCAN)} {
    unset_case_analysis [get_ports {scan_mode scan_clk}]
    create_clock -name scan_clk -period $::env(SCAN_PERIOD) [get_ports scan_clk]
    set_clock_groups -asynchronous -group scan_clk
}
set macro_clocks [get_pins -of_objects [get_cells -filter "is_memory==1||is_macro==1" *] -filter "is_register_clock==1"]
if {$::env(TRIAL_LEAD) != 0} {
    set_clock_latency -$::env(TRIAL_LEAD) $macro_clocks
}
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(TRIAL_ARGS)
if {$::env(TRIAL_READ_SKEW) ne ""} {
    source scripts/read_skew.tcl
}
if {$::env(TRIAL_DB) ne ""} {
    write_db $::env(TRIAL_DB)
}

# MEASURE
# Functional clocks alone, propagated, with no latency set on a pin.
set_case_analysis 0 [get_ports {scan_mode scan_clk}]
unset_clock_latency $macro_clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(TRIAL_REPORT) w]
puts $report "lead $::env(TRIAL_LEAD) ns, scan_clk through the test muxes $::env(TRIAL_SCAN), options: $::env(TRIAL_ARGS)"
puts $report "clk_hi period $::CLK_HI_PERIOD ns, read register delay cells: [expr {$::env(TRIAL_READ_SKEW) eq "" ? "none" : $::env(TRIAL_READ_SKEW)}], ring SRAM tap $::env(TRIAL_SRAM_LEVELS) levels up"
set register_pins [get_pins -hierarchical * -filter "is_register_clock==1"]
foreach clock {core_clk clk_hi tdc_clk hclk} {
    set latest -1.0
    set earliest ""
    foreach pin $register_pins {
        set clocks [lmap c [get_property $pin clocks] {get_name $c}]
        if {$clocks ne [list $clock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        # falling-edge registers arrive half a period later
        if {$arrival eq "" || $arrival > 6.0} {
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    puts $report [format "clock %-8s latest %.3f earliest %.3f ns" $clock $latest $earliest]
}
foreach gate [get_cells {u_gate_*.u_cell}] {
    puts $report [format "gate %-28s %.3f ns at its clock pin" [get_full_name $gate] \
        [get_property [get_pins [get_full_name $gate]/CLK] arrival_max_rise]]
}
foreach pin $macro_clocks {
    set own [get_property $pin arrival_max_rise]
    set earliest ""
    foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set capture [file dirname [get_full_name [get_property $path endpoint]]]
        foreach clock_pin [get_pins -quiet -of_objects [get_cells [string map {[ \\[ ] \\]} $capture]] -filter "is_register_clock==1"] {
            set value [get_property $clock_pin arrival_max_rise]
            if {$earliest eq "" || $value < [lindex $earliest 0]} {
                set earliest [list $value $capture]
            }
        }
    }
    if {$earliest eq ""} {
        continue
    }
    puts $report [format "sram %-48s %.3f, capture %.3f, margin %+.3f ns, %s" [get_full_name $pin] $own \
        [lindex $earliest 0] [expr {[lindex $earliest 0] - $own}] [lindex $earliest 1]]
}

# RING READ PATHS
foreach ram [lsort -dictionary [lmap cell [get_cells -filter "is_memory==1" u_symbol_ring.*] {get_full_name $cell}]] {
    set registers [get_cells [string map {[ * ] * u_cell read_data*} $ram]]
    set into [get_property [lindex [find_timing_paths -from [get_pins $ram/A_CLK] -to $registers -path_delay max] 0] slack]
    set out_of [get_property [lindex [find_timing_paths -from [get_pins -of_objects $registers -filter "is_register_clock==1"] -path_delay max] 0] slack]
    puts $report [format "read %-40s from the SRAM clock %+.3f ns, out of them %+.3f ns" $ram $into $out_of]
}
close $report
