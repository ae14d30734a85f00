set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/macros.odb
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set centre [expr {double([$die xMax] + [$die xMin]) / 2.0 / $dbu}]
set halo $::env(MACRO_HALO)

# RING CHANNELS
# Each ring row faces its pins down into a channel, which ends at the top of the next macro row or at the
# core's bottom edge. The decoder ports use the two channels between ring rows, symbols the upper one.
set ring_rows {}
set macro_tops {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_tops [expr {double([$box yMax]) / $dbu}]
    if {[[$inst getMaster] getName] eq $::env(RING_MACRO)} {
        lappend ring_rows [expr {double([$box yMin]) / $dbu}]
    }
}
set channels {}
foreach ring_bottom [lsort -real -decreasing -unique $ring_rows] {
    set floor $core_bottom
    foreach top $macro_tops {
        if {$top < $ring_bottom && $top > $floor} {
            set floor $top
        }
    }
    lappend channels [list [expr {$floor + $halo}] [expr {$ring_bottom - $halo}]]
}

# PORTS BY INTERFACE
set groups {
    symbols {dec_symbol_*}
    extrinsics {dec_extrinsic_*}
    scan {scan_*}
    registers {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready hreadyout hresp hrdata*}
    resets {core_rst_n tdc_rst_n dec_rst_n hresetn}
}
set members [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set group ""
    if {$name in $::env(CLOCK_PORTS)} {
        set group clocks
    } elseif {[regexp {^tdc_(valid|ready|data)\[(\d+)\]$} $name -> field bit]} {
        set group lane[expr {$field eq "data" ? $bit / 32 : $bit}]
    }
    dict for {candidate patterns} $groups {
        foreach pattern $patterns {
            if {$group eq "" && [string match $pattern $name]} {
                set group $candidate
            }
        }
    }
    if {$group eq ""} {
        error "port $name belongs to no interface"
    }
    dict lappend members $group $name
}

# INGRESS LANES ON THE WEST EDGE, LANE 0 NORTHMOST
set quarter [expr {($core_top - $core_bottom) / 4.0}]
foreach lane {0 1 2 3} {
    set high [expr {$core_top - $lane * $quarter}]
    set_io_pin_constraint -pin_names [dict get $members lane$lane] -region [format "left:%.2f-%.2f" [expr {$high - $quarter}] $high]
}

# DECODER PORTS IN THE EAST RING CHANNELS
foreach group {symbols extrinsics} channel [lrange $channels 0 1] {
    set_io_pin_constraint -pin_names [dict get $members $group] -region [format "right:%.2f-%.2f" {*}$channel]
}

# SOUTH EDGE
# Scan, register port and resets run west to east, and the clocks end the group at the die centre,
# beside the clock root.
set clock_span 60.0
set_io_pin_constraint -pin_names [dict get $members clocks] -group -order \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - $clock_span / 2}] [expr {$centre + $clock_span / 2}]]
set start [expr {$core_left + $halo}]
set end [expr {$centre - $clock_span}]
set count 0
foreach group {scan registers resets} {
    incr count [llength [dict get $members $group]]
}
foreach group {scan registers resets} {
    set width [expr {($end - $start) * [llength [dict get $members $group]] / $count}]
    set_io_pin_constraint -pin_names [dict get $members $group] -region [format "bottom:%.2f-%.2f" $start [expr {$start + $width}]]
    set start [expr {$start + $width}]
}

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

write_db $::env(FLOW_DIR)/pins.odb
write_def $::env(FLOW_DIR)/pins.def
