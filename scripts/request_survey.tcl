set folder $::env(SURVEY_DIR)

# CELLS AND MACROS
# The kit's cells and the SRAMs are read from their Liberty as black boxes with port directions,
# so that the survey can follow a clock through the gates and muxes that wrap them.
foreach library $::env(SURVEY_LIBS) {
    yosys read_liberty -lib $library
}

# DESIGN
yosys read_slang --allow-use-before-declare --ignore-assertions -D SYNTHESIS --top slot_sync {*}$::env(SURVEY_FILES)
yosys hierarchy -check -top slot_sync
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map

# Synchronous resets stay in the data path, so that a register's next state is its enable and data.
yosys opt -nosdff
yosys check -assert
yosys stat

yosys write_json $folder/netlist.json
