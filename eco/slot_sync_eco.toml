include = ["signoff/slot_sync.limits.toml", "signoff/power_sources.toml", "signoff/implementation.toml"]
design = "build/eco/design.json"
patience = 10

# CHANGED LAYOUT
# The register address change, made with spare cells on the released layout's routed database.
# Equivalence compares it with the synthesis of the patched RTL.
[files]
synth = "build/eco/synth/slot_sync.v"
def = "build/eco/flow/final/slot_sync.def"
gds = "build/eco/flow/final/slot_sync.gds"

# HAND-OFF VIEWS
# The committed timing models of the changed layout, against those that make eco_views has just
# built. Its abstract equals views/slot_sync.lef, which make eco_views checks.
[[rebuilt]]
committed = "views/eco/slot_sync_high_rate_*.lib"
built = "build/eco/views/slot_sync_high_rate_*.lib"

[[rebuilt]]
committed = "views/eco/slot_sync_low_rate_*.lib"
built = "build/eco/views/slot_sync_low_rate_*.lib"

# METAL-ONLY CHANGE
[frozen]
start = "build/flow/final/slot_sync.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the register address change rewires spare cells of the released layout and reroutes the nets whose pins change on Metal1 to Metal5 and Via1 to Via4; the top metals and every base layer stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 203

# RATE SWITCHES WITH EMPTY FIFOS
[[extra_bench]]
top = "throughput_tb"
files = ["tests/throughput_tb.sv"]
plusargs = ["+test=rate_switch +sparse +symbol_ps=10000 +seed=1"]

# MODES AT 111 MHZ
[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]
vars = { CLK_HI_PERIOD = "9.009" }

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]
vars = { CLK_HI_PERIOD = "9.009" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLK_HI_PERIOD = "9.009" }
