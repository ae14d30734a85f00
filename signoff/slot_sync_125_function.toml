include = ["signoff/slot_sync_125.limits.toml", "signoff/power_sources.toml", "signoff/implementation.toml"]
design = "build/function/design_125.json"
patience = 10

# FUNCTION CHECKS WITHOUT THE LISTED RUNS
# The same bench and design as the grade's configuration, less the runs whose checks the RTL no
# longer meets by design (signoff/pending), so that coverage and the mutant draw can be measured.
# Only its coverage and mutant checks are run.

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
