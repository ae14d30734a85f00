# MODES AND CORNERS
# Each sign-off mode is timed at the slow and the fast corner, setup at the slow one and hold at both.
# A mode's scenes exist before its file is read, so that the port budgets find the tree's mean
# arrival at each of them. Naming the first mode drops what the session had set before.
set ::clock_tree_built 1
set scenes [lmap scene [get_scenes] { get_full_name $scene }]
foreach mode $::env(TIMING_MODES) {
    set_mode $mode
    foreach corner {slow fast} {
        if {"${mode}_$corner" ni $scenes} {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
        }
    }
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
}
set_mode [lindex $::env(TIMING_MODES) 0]
set slow_scenes [lmap mode $::env(TIMING_MODES) { string cat $mode _slow }]
set fast_scenes [lmap mode $::env(TIMING_MODES) { string cat $mode _fast }]

proc worst_of {kind scenes} {
    tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -$kind -scene $scene }]
}
