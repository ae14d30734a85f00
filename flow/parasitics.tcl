set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/final.odb

# EXTRACTION
set work $::env(VIEWS_DIR)/work
file mkdir $work
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $work/$::env(DESIGN_TOP)_nominal.spef

# INTERCONNECT CORNERS
# Each corner is the nominal file with its capacitance unit scaled, which every reader of SPEF applies.
foreach corner {max min} {
    set nominal [open $work/$::env(DESIGN_TOP)_nominal.spef]
    set spef [open $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef w]
    while {[gets $nominal line] >= 0 && ![string match {\*C_UNIT *} $line]} {
        puts $spef $line
    }
    if {$line ne "*C_UNIT 1 PF"} {
        error "the extraction wrote '$line' for its capacitance unit"
    }
    puts $spef "*C_UNIT $::env(RC_[string toupper $corner]_CAP_SCALE) PF"
    fcopy $nominal $spef
    close $nominal
    close $spef
}
