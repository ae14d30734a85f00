# RING READ REGISTER DELAY
# A ring SRAM's read takes most of a core period at the slow corner and has no logic to resize, so
# its read registers take their clock later than the rest of their leaf. The delay cells go in after
# the tree is built, one stage on each leaf net and only before the read registers, because the tree
# builder meets a latency set on a pin by delaying every other branch. Trial trees only.
set read_skew_cells [lreverse $::env(TRIAL_READ_SKEW)]
set read_skew_registers [get_cells $::env(TRIAL_READ_REGISTERS)]
set read_skew_pins [get_pins -of_objects $read_skew_registers -filter "is_register_clock==1"]
set read_skew_nets [dict create]
foreach pin $read_skew_pins {
    dict lappend read_skew_nets [get_full_name [get_nets -of_objects $pin]] $pin
}

set read_skew_stages 0
dict for {net pins} $read_skew_nets {
    set loads $pins
    foreach cell $read_skew_cells {
        set stage [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name read_skew -net_name read_skew]
        set loads [get_pins [get_full_name $stage]/A]
        incr read_skew_stages
    }
}
puts [format "read skew: %d registers on %d leaf nets, %d cells of %s" [llength $read_skew_pins] \
    [dict size $read_skew_nets] $read_skew_stages $::env(TRIAL_READ_SKEW)]

# RING SRAM CLOCK TAP
# Each ring SRAM also takes its clock from a tree net up to TRIAL_SRAM_LEVELS stages above its
# own leaf, the highest one with the leaf's polarity, so that it is clocked ahead of its read
# registers without delaying any other sink. The stages that drove nothing else are removed.
set block [ord::get_db_block]
set removed_stages 0
foreach pin [get_pins -of_objects [get_cells -filter "is_memory==1" u_symbol_ring.*] -filter "is_register_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set leaf [$iterm getNet]
    set net $leaf
    set tap $leaf
    set inverted 0
    for {set level 0} {$level < $::env(TRIAL_SRAM_LEVELS)} {incr level} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} {
            set tap $net
        }
    }
    if {$tap eq $leaf} {
        continue
    }
    $iterm disconnect
    $iterm connect $tap

    # Stages left without a load
    set net $leaf
    while {$net ne $tap && [llength [$net getITerms]] == 1} {
        set stage [[lindex [$net getITerms] 0] getInst]
        set next [[$stage findITerm A] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        incr removed_stages
        set net $next
    }
    puts [format "read skew: %s taps %s" [get_full_name $pin] [$tap getName]]
}
puts "read skew: $removed_stages tree stages removed above the ring SRAMs"
