set_thread_count $::env(SDF_THREADS)
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_db $::env(SDF_DB)

# No SDC is read: case analysis of a rate mode would leave out the arcs of the other clock, and the
# simulation switches between both.
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

write_sdf -digits 4 {*}$::env(SDF_OPTIONS) $::env(SDF_FILE)
