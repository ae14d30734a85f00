set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/pdn.odb
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK ROOT
# The root is found from the clock pins. It holds every cell of the clock network ahead of the
# registers (the glitch-free mux, the test muxes and the root gates), the registers clocked straight
# from a clock pin (the switch's chains and dividers), and the register that drives each gate's
# enable. It sits in a block of rows just north of the clock pins, so that each branch starts at the
# die centre and each enable reaches its gate within the block. The cells are placed in row order
# and held there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] == 0} {
        return other
    }
    foreach kind {clock_gate sequential buffer inverter} {
        if {[get_property [lindex $cell 0] is_$kind]} {
            return $kind
        }
    }
    return logic
}

proc driving_register {iterm} {
    for {set step 0} {$step < 8} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -- [cell_kind $inst] {
            sequential { return [$inst getName] }
            buffer - inverter {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        set iterm $input
                    }
                }
            }
            default { return "" }
        }
    }
    return ""
}

set root {}
set gates {}
set visited [dict create]
set queue [lmap port $::env(CLOCK_PORTS) { list [[$block findBTerm $port] getNet] 1 }]
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net direct
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind in {sequential macro other}} {
            if {$kind eq "sequential" && $direct} {
                lappend root [$inst getName]
            }
            continue
        }
        if {$kind eq "clock_gate"} {
            lappend gates [list $inst [$iterm getMTerm]]
        }
        if {$direct || $kind ni {buffer inverter}} {
            lappend root [$inst getName]
        }
        set keep [expr {$direct && $kind in {buffer inverter}}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [list [$output getNet] $keep]
            }
        }
    }
}
foreach gate $gates {
    lassign $gate inst clock_input
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getMTerm] ne $clock_input} {
            set enable [driving_register $input]
            if {$enable ne ""} {
                lappend root $enable
            }
        }
    }
}

# ALWAYS-ON BRANCHES
# Where a root gate's clock also reaches registers or macros, those move behind a buffer of their
# own in the root block, so that the net into the gates stays within the block. The tree builder
# would else cluster the gates with their enable registers and bury them deep in the always-on
# tree, which delays every gated branch by that tree's depth.
set branched {}
foreach gate $gates {
    lassign $gate inst clock_input
    set net [[$inst findITerm [$clock_input getName]] getNet]
    if {[$net getName] in $branched || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    lappend branched [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] ne "clock_gate"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    regsub -all {\W+} [$driver getName] _ plain
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CLOCK_BRANCH_BUFFER) \
        -load_pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
        -buffer_name ${plain}_always_on_buffer -net_name ${plain}_always_on
    lappend root [[[[[lindex $loads 0] getNet] getFirstOutput] getInst] getName]
}

set root [lsort -dictionary -unique $root]
if {[llength $gates] == 0 || [llength $root] > 120} {
    error "clock root of [llength $root] cells with [llength $gates] gates; the walk from the clock pins went astray"
}

set pins {}
foreach port $::env(CLOCK_PORTS) {
    foreach box [[[$block findBTerm $port] getBPins] getBoxes] {
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set width [expr {round($::env(CLOCK_ROOT_WIDTH) * $dbu)}]
set left [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins] - $width) / 2}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0] [$row getOrient] [[$row getSite] getWidth] [$row getBBox]
}]]
set row_index 0
set x $left
set report [open $::env(FLOW_DIR)/reports/clock_root.txt w]
foreach name $root {
    set inst [$block findInst $name]
    set cell_width [[$inst getMaster] getWidth]
    while 1 {
        lassign [lindex $rows $row_index] y origin orientation site box
        set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
        if {$x >= [$box xMin] && $x + $cell_width <= [$box xMax] && $x + $cell_width <= $left + $width} {
            break
        }
        incr row_index
        set x $left
    }
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts $report [format "%-60s %-16s %9.2f %8.2f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set x [expr {$x + $cell_width}]
}
puts $report "root_cells [llength $root] gates [llength $gates]"
close $report

# GLOBAL PLACEMENT
set options {}
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
# scan_en gets a tree of its own once the chains are stitched, so the placer's buffering leaves it.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
global_placement -density $::env(PLACE_DENSITY) {*}$options
write_db $::env(FLOW_DIR)/global_place.odb

# SCAN CHAINS
# Flops are ordered by clock tree, then along a serpentine of horizontal bands, and cut into chains of
# equal length. A chain that changes tree goes through a lockup latch open on the earlier flop's clock.
# Every chain ends on a flop that logic feeds and that is no synchronizer's first stage.
set db [ord::get_db]

proc clock_tree {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input NULL
        foreach pin {CLK A A0} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}

proc may_end_chain {flop} {
    if {[string match $::env(SCAN_NO_TAIL) [$flop getName]]} {
        return 0
    }
    set driver [[[$flop findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    expr {![regexp {^sg13g2_(s?df|dl|tie)} $master]}
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    }
    return [$iterm getNet]
}

set scan_masters {}
foreach pair $::env(SCAN_PAIRS) {
    lappend scan_masters [lindex [split $pair :] 1]
}
set band [expr {$::env(SCAN_BAND_HEIGHT) * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend flops [list [clock_tree [[$inst findITerm CLK] getNet]] $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -index 2 -integer $flops]
set flops [lsort -index 1 -integer $flops]
set flops [lsort -index 0 $flops]

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set lockups 0
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    for {set index [expr {$length - 1}]} {$index > 0 && ![may_end_chain [lindex $members $index 3]]} {incr index -1} {}
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach member $members {
        lassign $member tree - - flop
        if {$previous ne "" && $tree ne [lindex $previous 0]} {
            set earlier [lindex $previous 3]
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] $name]
            set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(SCAN_TIE_HIGH) 0]] ${name}_tie]
            set high [odb::dbNet_create $block ${name}_reset]
            [$tie findITerm [lindex $::env(SCAN_TIE_HIGH) 1]] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$earlier findITerm CLK] getNet]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$earlier getLocation]
                $cell setPlacementStatus PLACED
            }
            set source [output_net $latch Q]
            incr lockups
        }
        set input [$flop findITerm SCD]
        $input disconnect
        $input connect $source
        set source [output_net $flop Q]
        set previous $member
    }

    set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_out\[$chain\] has no driving cell to take the chain's end"
    }
    # Only pin B takes the chain's end. Pin A carries scan_mode, often through a buffer that
    # synthesis added, so a test on the port's net alone would rewire it too.
    set tail_pin [[$driver getInst] findITerm B]
    if {$tail_pin eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_and2_1"} {
        error "scan_out\[$chain\] is not driven by the scan output AND cell"
    }
    $tail_pin disconnect
    $tail_pin connect $source
    puts $report "chain $chain length $length trees [llength [lsort -unique [lmap member $members { lindex $member 0 }]]] first [[lindex $members 0 3] getName] last [[lindex $members end 3] getName]"
}
puts $report "lockup_latches $lockups"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and every clock gate's test enable, and its change must settle
# within the shift mode's port budget. It gets a tree of its own, built from the loads upward: each
# level cuts its loads by place into groups of at most the kit's fanout limit and drives each group
# from a buffer beside the load nearest its centre. A last buffer stands at the pin.
proc load_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc split_loads {loads size} {
    set count [llength $loads]
    if {$count <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [split_loads [lrange $loads 0 [expr {$cut - 1}]] $size] [split_loads [lrange $loads $cut end] $size]
}

# A net takes another name than its buffer, since the parasitics' name map would join the two.
proc add_buffer {master name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    [$buffer findITerm X] connect [odb::dbNet_create $block $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

set enable_port [$block findBTerm scan_en]
unset_dont_touch [get_nets -of_objects [get_ports scan_en]]
set loads {}
foreach iterm [[$enable_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [load_point $iterm]
    }
}
set enable_sinks [llength $loads]
set enable_buffers 0
for {set level 0} {[llength $loads] > 1} {incr level} {
    set master [expr {$level == 0 ? $::env(SCAN_ENABLE_LEAF_BUFFER) : $::env(SCAN_ENABLE_BUFFER)}]
    set next {}
    foreach group [split_loads $loads $::env(SCAN_ENABLE_FANOUT)] {
        set x [expr {round(double([::tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]]) / [llength $group])}]
        set y [expr {round(double([::tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]) / [llength $group])}]
        set nearest [lindex [lsort -integer -index 3 [lmap load $group {
            list {*}[lrange $load 0 2] [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
        }]] 0]
        set buffer [add_buffer $master scan_enable_${level}_[llength $next] [lrange $nearest 0 1]]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect [[$buffer findITerm X] getNet]
        }
        lappend next [load_point [$buffer findITerm A]]
        incr enable_buffers
    }
    set loads $next
}
set pin_box [$enable_port getBBox]
set buffer [add_buffer $::env(SCAN_ENABLE_BUFFER) scan_enable_pin [list [$pin_box xMin] [$pin_box yMax]]]
[lindex $loads 0 2] connect [[$buffer findITerm X] getNet]
[$buffer findITerm A] connect [$enable_port getNet]
incr enable_buffers
# The tree is held as built. Later repairs would else take its buffers out and string the loads
# on chains of their own.
set_dont_touch [get_cells scan_enable_*_buffer]
puts $report "scan_enable_sinks $enable_sinks"
puts $report "scan_enable_buffers $enable_buffers"
puts $report "scan_enable_levels [expr {$level + 1}]"
close $report
global_connect

# SPARE CELLS
source flow/spares.tcl

# REPAIR AND LEGALIZATION
# Every port that switches gets a buffer of its own, after stitching has given the scan outputs their
# last drivers.
buffer_ports
# The scan outputs are held low outside test, so buffer_ports leaves them out; they get theirs here.
foreach port [get_ports {scan_out[*]}] {
    set name [get_name $port]
    set net [[$block findBTerm $name] getNet]
    set driver [[$net getFirstOutput] getInst]
    # Brackets in a cell's name come out escaped in SPEF but not in Verilog, so the extracted
    # parasitics would miss these nets. The names take the bit number with an underscore.
    regsub {\[([0-9]+)\]} $name {_\1} plain
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
            -buffer_name ${plain}_buffer -net_name ${plain}_buffered
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

report_design_area > $::env(FLOW_DIR)/reports/place_area.txt

write_db $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
