set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $::env(DESIGN_TOP) {*}$options {*}$::env(DESIGN_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
set report $::env(SYNTH_REPORTS)
report_results > $report/results.rpt
report_cell_usage -flat > $report/cells.rpt
report_design_area > $report/area.rpt
report_checks -path_count 20 > $report/checks.rpt
