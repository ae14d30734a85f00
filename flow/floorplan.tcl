set_thread_count $::env(THREADS)

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

# AREA OF CELLS AND MACROS
# Flops are counted at the size of the scan twins that replace them before placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twins [dict create]
foreach pair $::env(SCAN_PAIRS) {
    lassign [split $pair :] plain scan
    dict set twins $plain [[ord::get_db] findMaster $scan]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twins [$master getName]] && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
        set master [dict get $twins [$master getName]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die is the outline frozen at RTL freeze, and the core sits inside it by the margins, which are
# whole sites across and whole rows upward. Utilization follows from the netlist and is reported.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error [format "the core side of %.2f um is no whole number of %.2f um steps" $size $step]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The platform's tracks miss the cells' grid, so every routing layer takes the site width across and the
# Metal1 pitch upward.
foreach layer $::env(TRACK_LAYERS) {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# RECORD
set report [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "die_area_mm2 %.3f" [expr {$die_width * $die_height / 1e6}]]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.1f" $utilization]
close $report

write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
