include = ["signoff/slot_sync.limits.toml", "signoff/power_sources.toml", "signoff/implementation.toml"]
design = "design.json"
patience = 10

# RELEASED LAYOUT
[files]
synth = "build/synth/slot_sync.v"
def = "build/flow/final/slot_sync.def"
gds = "build/flow/final/slot_sync.gds"

# HAND-OFF VIEWS
# The committed abstract and timing models, against those that make views has just built.
[[rebuilt]]
committed = "views/slot_sync.lef"
built = "build/views/slot_sync.lef"

[[rebuilt]]
committed = "views/slot_sync_high_rate_*.lib"
built = "build/views/slot_sync_high_rate_*.lib"

[[rebuilt]]
committed = "views/slot_sync_low_rate_*.lib"
built = "build/views/slot_sync_low_rate_*.lib"

# RATE SWITCHES WITH EMPTY FIFOS
# The locked testbench switches rates under full traffic, and once without traffic. The grade's
# bench at release 1.0's 0.5 ns slots runs the FIFOs empty through six switches, so that events
# after the switch time meet the NCO while it moves its grid.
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
