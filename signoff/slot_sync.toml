include = "signoff/slot_sync.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/slot_sync.v"
def = "build/flow/final/slot_sync.def"
gds = "build/flow/final/slot_sync.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
