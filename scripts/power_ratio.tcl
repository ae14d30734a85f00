set_thread_count $::env(POWER_THREADS)
foreach lib $::env(TYP_LIBS) {
    read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_sdc $::env(POWER_SDC)
read_spef $::env(FINAL_DIR)/$::env(DESIGN_TOP).spef

# ACTIVITY
# The dump holds the block's nets alone, so each net's signal is given to every pin on it.
read_vcd -scope $::env(POWER_SCOPE) -nets $::env(POWER_VCD)

set reports $::env(POWER_REPORTS)
file mkdir $reports
report_activity_annotation > $reports/annotation.txt
report_power -digits 4 -format json > $reports/power.json

# BRANCH CLOCK GATES
set gates [open $reports/gates.txt w]
foreach cell [get_cells $::env(POWER_GATES)] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    puts $gates "[get_full_name $cell] [lindex [get_property $output activity] 0]"
}
close $gates
