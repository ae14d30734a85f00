set_thread_count $::env(THREADS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS WITHOUT DRIVERS
# The model is written from the mode's constraints without set_driving_cell. A driver on a clock
# port would be counted into every arc of the model, and the chip times its own drivers.
set views $::env(VIEWS_DIR)
set file [open $views/$::env(DESIGN_TOP)_$mode.sdc]
set lines [split [read -nonewline $file] \n]
close $file
set work $views/work
file mkdir $work
set sdc $work/${mode}_$corner.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $file
set ::clock_tree_built 1
read_sdc $sdc

# MODEL
# One corner is loaded in this session. With several, every model took the slow corner's delays.
set name $::env(DESIGN_TOP)_${mode}_$corner
write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $work/$name.lib
