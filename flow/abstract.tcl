read_db $::env(FLOW_DIR)/final.odb

# ABSTRACT
# Every signal layer and TopMetal1 are blocked over the whole die, since the block routes on all of
# them. TopMetal2 carries nothing of the block and stays free for the chip.
file mkdir $::env(VIEWS_DIR)/work
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/work/$::env(DESIGN_TOP).lef
