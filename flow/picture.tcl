read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(DESIGN_TOP).def
save_image -width $::env(PICTURE_WIDTH) $::env(FLOW_DIR)/final.png
