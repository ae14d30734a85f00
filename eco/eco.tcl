set_thread_count $::env(THREADS)
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_START)
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc plain_name {name} {
    string map {\\ {}} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# CHANGED REGISTERS
# Each entry of ECO_HOLD names a register bus and the register whose D input says that the bus
# register may load, with % for the unit's number. The bus register then keeps its value unless that
# input is high: its old D logic goes to the A1 input of a hold multiplexer, its own output to A0.
set changes {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    foreach {bus enable_register} $::env(ECO_HOLD) {
        set pattern [string map {% {([0-9]+)}} [string map {. \\. [ \\[ ] \\]} $bus]]
        if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\\\$" $name -> unit bit]
            && [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_sequential]} {
            lappend changes [list $inst $unit [string map [list % $unit] $enable_register]]
        }
    }
}
if {[llength $changes] == 0} {
    error "no register matches ECO_HOLD"
}
set enables [dict create]
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    foreach change $changes {
        set enable_register [lindex $change 2]
        if {[string match "${enable_register}\$*" $name]} {
            dict set enables $enable_register [[$inst findITerm D] getNet]
        }
    }
}

# FREE SPARES
# A spare is free while its output is open. Spares that abut form a cluster.
set spare_masters {sg13g2_mux2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1 sg13g2_buf_1}
set spares {}
foreach inst [$block getInsts] {
    if {[string match "$::env(SPARE_PREFIX)_*" [$inst getName]]
        && [[$inst getMaster] getName] in $spare_masters
        && [[output_of $inst] getNet] eq "NULL"} {
        lappend spares $inst
    }
}
set reach [expr {$::env(ECO_CLUSTER_GAP) * $dbu}]
set clusters [dict create]
set cluster_count 0
foreach inst $spares {
    set box [$inst getBBox]
    set home ""
    dict for {cluster members} $clusters {
        foreach member $members {
            set other [$member getBBox]
            if {[$box xMin] <= [$other xMax] + $reach && [$other xMin] <= [$box xMax] + $reach
                && [$box yMin] <= [$other yMax] + $reach && [$other yMin] <= [$box yMax] + $reach} {
                set home $cluster
                break
            }
        }
        if {$home ne ""} {
            break
        }
    }
    if {$home eq ""} {
        set home $cluster_count
        incr cluster_count
    }
    dict lappend clusters $home $inst
}
set free [dict create]
set cluster_centre [dict create]
dict for {cluster members} $clusters {
    set x 0
    set y 0
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {![dict exists $free $cluster $master]} {
            dict set free $cluster $master {}
        }
        dict set free $cluster $master [concat [dict get $free $cluster $master] [list $inst]]
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    dict set cluster_centre $cluster [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc take {cluster master} {
    global free
    set list [dict get $free $cluster $master]
    dict set free $cluster $master [lrange $list 1 end]
    lindex $list 0
}

proc count_free {cluster master} {
    global free
    if {![dict exists $free $cluster $master]} {
        return 0
    }
    llength [dict get $free $cluster $master]
}

# A cluster gives one hold multiplexer from its mux2, and one more from two AND gates, an OR gate and
# an inverter. Each unit that uses a cluster takes a buffer there for its enable.
proc room {cluster unit} {
    global local_enable
    set need_buffer [expr {![dict exists $local_enable $cluster,$unit]}]
    if {$need_buffer && [count_free $cluster sg13g2_buf_1] == 0} {
        return ""
    }
    if {[count_free $cluster sg13g2_mux2_1] > 0} {
        return mux
    }
    if {[count_free $cluster sg13g2_and2_1] >= 2 && [count_free $cluster sg13g2_or2_1] >= 1
        && [count_free $cluster sg13g2_inv_1] >= 1} {
        return and_or
    }
    return ""
}

# ASSIGNMENT
# The nearest register and cluster pairs are joined first.
set pairs {}
foreach change $changes {
    set place [centre [lindex $change 0]]
    dict for {cluster point} $cluster_centre {
        lappend pairs [list [distance $place $point] $change $cluster]
    }
}
set local_enable [dict create]
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair length change cluster
    set inst [lindex $change 0]
    if {[dict exists $assigned [$inst getName]]} {
        continue
    }
    set kind [room $cluster [lindex $change 1]]
    if {$kind eq ""} {
        continue
    }
    if {![dict exists $local_enable $cluster,[lindex $change 1]]} {
        dict set local_enable $cluster,[lindex $change 1] [take $cluster sg13g2_buf_1]
    }
    if {$kind eq "mux"} {
        set cells [list [take $cluster sg13g2_mux2_1]]
    } else {
        set cells [list [take $cluster sg13g2_and2_1] [take $cluster sg13g2_and2_1] \
                       [take $cluster sg13g2_or2_1] [take $cluster sg13g2_inv_1]]
    }
    dict set assigned [$inst getName] [list $change $cluster $kind $cells $length]
}
if {[dict size $assigned] != [llength $changes]} {
    error "spares for [dict size $assigned] of [llength $changes] registers"
}

# EDITS
# A spare that takes part is no longer dont_touch. Its inputs leave their tie nets first, and every
# net whose pins change loses its wiring.
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}
proc attach {inst pin net} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# ENABLE TREES
# A unit's enable reaches its clusters through their buffers, each cluster joining the nearest point
# already reached, since one gate of the unit cannot drive the wire to all of them within the slew
# limit, and a chain through them all is too slow.
set enable_nets [dict create]
set units [lsort -unique [lmap change $changes { lindex $change 1 }]]
foreach unit $units {
    set enable_register [lindex [lsearch -inline -index 1 $changes $unit] 2]
    set reached [list [list [centre [[[dict get $enables $enable_register] getFirstOutput] getInst]] \
                           [dict get $enables $enable_register]]]
    set left [lmap key [dict keys $local_enable *,$unit] { lindex [split $key ,] 0 }]
    while {[llength $left] > 0} {
        set best {}
        foreach cluster $left {
            foreach node $reached {
                set length [distance [lindex $node 0] [dict get $cluster_centre $cluster]]
                if {$best eq "" || $length < [lindex $best 0]} {
                    set best [list $length $cluster [lindex $node 1]]
                }
            }
        }
        lassign $best length cluster source_net
        set buffer [dict get $local_enable $cluster,$unit]
        set net [new_net eco_enable_${unit}_$cluster]
        attach $buffer A $source_net
        attach $buffer X $net
        dict set enable_nets $cluster,$unit $net
        lappend reached [list [dict get $cluster_centre $cluster] $net]
        set left [lsearch -all -inline -not -exact $left $cluster]
    }
}

set log [open $reports/eco_changes.txt w]
dict for {name entry} $assigned {
    lassign $entry change cluster kind cells length
    lassign $change inst unit
    set enable [dict get $enable_nets $cluster,$unit]
    set d_pin [$inst findITerm D]
    set old_logic [$d_pin getNet]
    set output [[$inst findITerm Q] getNet]
    set tag [string map {\\ {} [ _ ] {} . _ $ _} [plain_name $name]]
    set hold [new_net eco_hold_$tag]
    touch $old_logic
    $d_pin disconnect
    $d_pin connect $hold
    if {$kind eq "mux"} {
        set mux [lindex $cells 0]
        attach $mux A0 $output
        attach $mux A1 $old_logic
        attach $mux S $enable
        attach $mux X $hold
    } else {
        lassign $cells load_and keep_and join_or invert
        set inverted [new_net eco_enable_n_$tag]
        set load_term [new_net eco_load_$tag]
        set keep_term [new_net eco_keep_$tag]
        attach $invert A $enable
        attach $invert Y $inverted
        attach $load_and A $enable
        attach $load_and B $old_logic
        attach $load_and X $load_term
        attach $keep_and A $inverted
        attach $keep_and B $output
        attach $keep_and X $keep_term
        attach $join_or A $load_term
        attach $join_or B $keep_term
        attach $join_or X $hold
    }
    puts $log [format "%-48s %-6s %3d um  %s" [plain_name $name] $kind [expr {$length / $dbu}] \
                   [join [lmap cell $cells { $cell getName }]]]
}
puts $log "registers [dict size $assigned]"
puts $log "enable_buffers [dict size $local_enable]"
puts $log "clusters_used [llength [lsort -unique [lmap {key value} $local_enable { lindex [split $key ,] 0 }]]]"
puts $log "spare_cells_used [expr {[dict size $local_enable] + [tcl::mathop::+ {*}[lmap {name entry} $assigned { llength [lindex $entry 3] }]]}]"
puts $log "nets_touched [dict size $touched]"
close $log
set net_list [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $net_list [plain_name $name]
}
close $net_list
write_db $::env(FLOW_DIR)/edit.odb

# ROUTING
# Only the touched nets lose their wires, so the routers redo those alone.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $reports/eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def
