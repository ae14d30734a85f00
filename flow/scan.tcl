set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/pins.odb
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# SCAN FLOPS
# Each flop outside the glitch-free mux becomes its scan twin here, before the grid exists, since the
# tool's own scan replacement crashes on IHP once the grid is built. Its scan enable joins scan_en, and
# its scan input reads its own output until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create]
foreach pair $::env(SCAN_PAIRS) {
    lassign [split $pair :] plain scan
    dict set twins $plain [$db findMaster $scan]
}
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    if {[string match $::env(SCAN_EXCLUDE) $name]} {
        incr kept
        continue
    }
    set twin [odb::dbInst_create $block [dict get $twins $master] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set loop [[$inst findITerm Q] getNet]
    if {$loop eq "NULL"} {
        set loop [[$inst findITerm D] getNet]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect $loop
    incr swapped
}

set report [open $::env(FLOW_DIR)/reports/scan.txt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops $kept"
close $report

write_db $::env(FLOW_DIR)/scan.odb
write_def $::env(FLOW_DIR)/scan.def
