set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# MODEL
# One corner is loaded in this session. With several, every model took the slow corner's delays.
set name $::env(VIEW_NAME)
write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $::env(VIEWS_DIR)/work/$name.lib
