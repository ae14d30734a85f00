# CLUSTER SITES
# The core is cut into tiles of about SPARE_PITCH on a side. A tile whose rows cover less than
# SPARE_MIN_FREE of it lies mostly under a macro and its halo, and gets no cluster. The others take
# their cluster at the free place nearest their centre, clear of every macro's keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
lassign $::env(SPARE_TIE_LOW) tie_master tie_pin

set cluster_cells {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] kind master count
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list $kind $master $index]
    }
}
set tie_loads 0
foreach cell $cluster_cells {
    foreach mterm [[[ord::get_db] findMaster [lindex $cell 1]] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr tie_loads
        }
    }
}
set fanout $::env(SPARE_TIE_FANOUT)
set ties [expr {($tie_loads + $fanout - 1) / $fanout}]

# Each cluster is packed in a block of rows about as wide as it is high.
set row_height 0
set widths {}
foreach cell [concat $cluster_cells [lrepeat $ties [list tie $tie_master]]] {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    lappend widths [$master getWidth]
    set row_height [$master getHeight]
}
set cluster_width [expr {max([tcl::mathfunc::max {*}$widths],
                             round(sqrt(double([tcl::mathop::+ {*}$widths]) * $row_height)))}]
set packed_width 0
set cluster_rows 1
foreach width [lsort -integer -decreasing $widths] {
    if {$packed_width + $width > $cluster_width} {
        incr cluster_rows
        set packed_width 0
    }
    incr packed_width $width
}
set cluster_height [expr {$cluster_rows * $row_height}]

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lappend keepouts [list [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
                               [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc spare_block_free {segments keepouts x y width height rows} {
    for {set level 0} {$level < $rows} {incr level} {
        if {![dict exists $segments $y]} {
            return 0
        }
        set covered 0
        foreach segment [dict get $segments $y] {
            lassign $segment left right
            if {$left <= $x && $x + $width <= $right} {
                set covered 1
            }
        }
        if {!$covered} {
            return 0
        }
        set y [expr {$y + $height}]
    }
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x < $right && $x + $width > $left && $y - $rows * $height < $top && $y > $bottom} {
            return 0
        }
    }
    return 1
}

set core [$block getCoreArea]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set tile_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

set sites {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {[$core xMin] + $column * $tile_width}]
        set bottom [expr {[$core yMin] + $row * $tile_height}]
        set centre_x [expr {$left + $tile_width / 2}]
        set centre_y [expr {$bottom + $tile_height / 2}]
        set free 0.0
        set best {}
        dict for {y row_segments} $segments {
            if {$y < $bottom || $y >= $bottom + $tile_height} {
                continue
            }
            foreach segment $row_segments {
                lassign $segment segment_left segment_right orient site
                set low [expr {max($segment_left, $left)}]
                set high [expr {min($segment_right, $left + $tile_width)}]
                if {$high <= $low} {
                    continue
                }
                set free [expr {$free + ($high - $low) * $row_height}]
                set x [expr {min(max($centre_x - $cluster_width / 2, $low), $high - $cluster_width)}]
                set x [expr {$segment_left + int(ceil(($x - $segment_left) / $site)) * $site}]
                if {$x + $cluster_width > $high || $y + $cluster_height > $bottom + $tile_height} {
                    continue
                }
                set distance [expr {abs($x + $cluster_width / 2 - $centre_x) + abs($y + $cluster_height / 2 - $centre_y)}]
                if {($best eq "" || $distance < [lindex $best 0])
                    && [spare_block_free $segments $keepouts $x $y $cluster_width $row_height $cluster_rows]} {
                    set best [list $distance $x $y]
                }
            }
        }
        if {$free >= $::env(SPARE_MIN_FREE) * $tile_width * $tile_height && $best ne ""} {
            lappend sites [lrange $best 1 2]
        }
    }
}

# SPARE CELLS
# Every input is held low by a tie cell of the cluster, at most SPARE_TIE_FANOUT pins to a tie, and
# every output is left open. Gates and ties are dont_touch, so that no repair resizes or removes
# them. The flops are left free, since the tree builder stops on a dont_touch register.
set db [ord::get_db]
set held {}
set report [open $::env(FLOW_DIR)/reports/spares.txt w]
set cluster 0
foreach site $sites {
    lassign $site site_x site_y
    set members {}
    set inputs {}
    foreach cell $cluster_cells {
        lassign $cell kind master index
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${cluster}_${kind}_$index]
        lappend members $inst
        if {![get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
            lappend held [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_${cluster}_tie_$tie]
        set net [odb::dbNet_create $block ${prefix}_${cluster}_low_$tie]
        [$inst findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $fanout}] [expr {($tie + 1) * $fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $inst
        lappend held [$inst getName]
    }

    set x $site_x
    set y $site_y
    foreach inst [lsort -command {apply {{first second} {
        expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}
    }}} $members] {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $site_x + $cluster_width} {
            set x $site_x
            set y [expr {$y + $row_height}]
        }
        $inst setOrient [lindex [dict get $segments $y] 0 2]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    puts $report [format "cluster %3d %9.2f %8.2f" $cluster [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}]]
    incr cluster
}
set_dont_touch [get_cells $held]
puts $report "clusters $cluster"
puts $report "cells_per_cluster [llength $cluster_cells] ties_per_cluster $ties"
puts $report "spare_cells [expr {$cluster * [llength $cluster_cells]}] tie_cells [expr {$cluster * $ties}]"
close $report
global_connect
