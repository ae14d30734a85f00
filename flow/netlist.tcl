read_db $::env(FLOW_DIR)/final.odb

# NETLISTS
set views $::env(VIEWS_DIR)
file mkdir $views
write_verilog $views/$::env(DESIGN_TOP).v
write_verilog -include_pwr_gnd $views/$::env(DESIGN_TOP)_power.v
