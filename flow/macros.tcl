set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/floorplan.odb

# MACROS BY MASTER
# Ring macros go in pairs, one codeword buffer a row, and histogram macros in lane order, so the sort is
# by instance name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rings {}
set histograms {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $::env(RING_MACRO) { lappend rings [list [$inst getName] $inst] } \
        $::env(HISTOGRAM_MACRO) { lappend histograms [list [$inst getName] $inst] }
}
set rings [lmap entry [lsort -dictionary -index 0 $rings] { lindex $entry 1 }]
set histograms [lmap entry [lsort -dictionary -index 0 $histograms] { lindex $entry 1 }]
if {[llength $rings] != 6 || [llength $histograms] != 4} {
    error "expected 6 ring and 4 histogram macros, found [llength $rings] and [llength $histograms]"
}

# SIZES
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set ring_master [[lindex $rings 0] getMaster]
set ring_width [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set histogram_master [[lindex $histograms 0] getMaster]
set histogram_width [expr {double([$histogram_master getWidth]) / $dbu}]
set histogram_height [expr {double([$histogram_master getHeight]) / $dbu}]
set halo $::env(MACRO_HALO)
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# EAST STACK
# From north to south: ring row, channel, histogram row, ring row, channel, histogram row, ring row,
# channel. Ring macros sit at R0 with their pins down into the channel below, histogram macros at MX with
# their pins up into the same channel, and each histogram row backs onto the ring row under it at one halo.
set stack_height [expr {3 * $ring_height + 2 * $histogram_height + 2 * $halo}]
set channel [expr {($core_top - $core_bottom - $stack_height) / 3.0}]
if {$channel < 2 * $halo + 10 * $row_height} {
    error [format "core is %.1f um high, too low for the ring stack (channels of %.1f um)" [expr {$core_top - $core_bottom}] $channel]
}
# The macros block Metal2 and Metal4, so the read data of the lower ring rows reaches the decoder
# port and the detector through the passage between the columns and the one along the east edge.
# Both lie wholly within the macros' halos, so no cell stands in them.
set east_column [snap [expr {$core_right - $::env(MACRO_EDGE_GAP) - $ring_width}] 0 0.01]
set west_column [snap [expr {$east_column - $::env(MACRO_COLUMN_GAP) - $ring_width}] 0 0.01]
if {$west_column - $halo < $core_left + 0.4 * ($core_right - $core_left)} {
    error "core is too narrow for two ring columns beside the bank"
}

set top $core_top
foreach row {0 1 2} {
    set ring_y [snap [expr {$top - $ring_height}] $core_bottom $row_height]
    foreach column [list $west_column $east_column] side {0 1} {
        place [lindex $rings [expr {2 * $row + $side}]] $column $ring_y R0
    }
    set top [expr {$ring_y - $channel}]
    if {$row == 2} {
        break
    }
    set histogram_y [snap [expr {$top - $histogram_height}] $core_bottom $row_height]
    foreach column [list $west_column $east_column] side {0 1} {
        set x [snap [expr {$column + ($ring_width - $histogram_width) / 2.0}] 0 0.01]
        place [lindex $histograms [expr {2 * $row + $side}]] $x $histogram_y MX
    }
    set top [expr {$histogram_y - $halo}]
}

# KEEP-OUTS
# Rows under each macro and its halo are cut, so no cell can be placed there, and the halo is also kept on
# the instance for the later stages and the floorplan check.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $rings $histograms] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# RECORD
set report [open $::env(FLOW_DIR)/reports/macros.txt w]
puts $report [format "channel_um %.1f" $channel]
foreach inst [concat $rings $histograms] {
    set box [$inst getBBox]
    puts $report [format "%s %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $::env(FLOW_DIR)/macros.odb
write_def $::env(FLOW_DIR)/macros.def
