set_thread_count $::env(POWER_THREADS)
foreach lib $::env(TYP_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_sdc $::env(POWER_SDC)
read_spef $::env(FINAL_DIR)/$::env(DESIGN_TOP).spef

# ACTIVITY
# The dump holds the block's nets alone, so each net's signal is given to every pin on it.
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)

set reports $::env(POWER_REPORTS)
file mkdir $reports
report_activity_annotation > $reports/annotation.txt
report_power -digits 4 -format json > $reports/power.json

# BRANCH CLOCK GATES
set gates [open $reports/gates.txt w]
foreach cell [get_cells $::env(POWER_GATES)] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    puts $gates "[get_full_name $cell] [lindex [get_property $output activity] 0]"
}
close $gates

# CLOCK BRANCHES
# Each clock's tree is followed from its source through buffers, muxes and gates to the register and
# SRAM clock pins. A root gate opens a branch of its own, the rest of a clock is its always-on part.
# A clock's walk stops at the source of another clock, so the switch's cells stay with clk_hi and
# clk_lo and everything behind the switch output is core_clk.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set root_gates [dict create]
foreach cell [get_cells $::env(POWER_GATES)] {
    dict set root_gates [get_full_name $cell] 1
}
set clock_sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_sources [get_full_name $source] [get_name $clock]
    }
}

set branch_of [dict create]
set branches [open $reports/branches.txt w]
foreach clock [all_clocks] {
    set domain [get_name $clock]
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue [list [get_nets -of_objects $source] always-on]
    }
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net branch
        set queue [lrange $queue 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $branch_of $name]} {
                continue
            }
            if {[dict exists $register_clock_pins [get_full_name $load]]} {
                set kind [expr {[get_property $cell is_memory] ? "macro" : "register"}]
                dict set branch_of $name $branch
                puts $branches "$name $domain $branch $kind"
                continue
            }
            set cell_branch $branch
            if {[dict exists $root_gates $name]} {
                set cell_branch [lindex [split $name .] 0]
            }
            dict set branch_of $name $cell_branch
            puts $branches "$name $domain $cell_branch tree"
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -of_objects $output]
                if {$output_net ne "" && ![dict exists $clock_sources [get_full_name $output]]} {
                    lappend queue [list $output_net $cell_branch]
                }
            }
        }
    }
}
foreach cell [all_registers -cells] {
    if {![dict exists $branch_of [get_full_name $cell]]} {
        puts $branches "[get_full_name $cell] none none register"
    }
}
close $branches

report_power -instances [get_cells *] -digits 4 -format json > $reports/instances.json
