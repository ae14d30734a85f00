read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Placement and hold repair may put buffers and delay cells into the chain, and a flop's output
# may also feed buffered logic, so the search tries every buffer on the net.
proc find_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && [[$iterm getMTerm] getName] eq "A"} {
            set flop [find_flop [[$inst findITerm X] getNet]]
            if {$flop ne ""} {
                return $flop
            }
        }
    }
    return ""
}

proc next_flop {net} {
    set flop [find_flop $net]
    if {$flop eq ""} {
        error "no scan flop reads net [$net getName]"
    }
    return $flop
}

# FLOP 100 OF CHAIN 5
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
    set flop [next_flop $net]
    set net [[$flop findITerm Q] getNet]
}

# FAULT
# An open scan enable stops the shift at that flop. A scan input that reads the flop's own output, as
# before stitching, ends the chain there.
switch $::env(SCAN_FAULT) {
    enable {
        [$flop findITerm SCE] disconnect
    }
    chain {
        set input [$flop findITerm SCD]
        $input disconnect
        $input connect $net
    }
}
puts "scan fault $::env(SCAN_FAULT) at [$flop getName]"
write_verilog $::env(NETLIST_SCAN)
