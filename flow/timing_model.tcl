set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/work/${mode}_without_drivers.sdc

# MODEL
# One corner is loaded in this session. With several, every model took the slow corner's delays.
set name $::env(DESIGN_TOP)_${mode}_$corner
write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $::env(VIEWS_DIR)/work/$name.lib
