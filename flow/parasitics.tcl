set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/final.odb

# EXTRACTION
set corner $::env(VIEW_RC)
extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $corner])
file mkdir $::env(VIEWS_DIR)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_TOP)_$corner.spef
