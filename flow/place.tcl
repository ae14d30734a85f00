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
# The glitch-free mux, the test muxes and the root gates sit in a block of rows just north of the clock
# pins, so that each branch starts at the die centre. They are placed in row order and held there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]]
set root {}
foreach pattern $::env(CLOCK_ROOT_CELLS) {
    foreach name [lsearch -all -inline -glob $names $pattern] {
        if {$name ni $root} {
            lappend root $name
        }
    }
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
    set x [expr {$x + $cell_width}]
}

# GLOBAL PLACEMENT
set options {}
if {$::env(TIMING_DRIVEN)} {
    lappend options -timing_driven
}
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
close $report
global_connect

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
