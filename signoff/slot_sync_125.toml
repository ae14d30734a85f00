include = ["signoff/slot_sync_125.limits.toml", "signoff/power_sources.toml", "signoff/implementation.toml"]
design = "designs/slot_sync_125.json"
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
committed = "views/slot_sync_125_*.lib"
built = "build/views/slot_sync_125_*.lib"

# MODES AT 125 MHZ
[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]
vars = { CLK_HI_PERIOD = "8.0" }

[[mode]]
name = "low_rate"
sdc = ["constraints/low_rate.sdc"]
vars = { CLK_HI_PERIOD = "8.0" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CLK_HI_PERIOD = "8.0" }


# THROUGHPUT AT THE GRADE'S SLOTS
# The grade's interface bounds and the stream's margin over long runs have a bench of their own. Its
# sparse rate switch runs the FIFOs empty through each switch, so that the NCO's move is seen while
# the ring's safe time follows the guard.
[[extra_bench]]
top = "throughput_tb"
files = ["tests/throughput_tb.sv"]
plusargs = ["+test=throughput +seed=1", "+test=decoder_bounds +seed=1", "+test=rate_switch +seed=1",
            "+test=rate_switch +sparse +seed=1"]
