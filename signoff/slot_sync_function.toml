include = ["signoff/slot_sync.limits.toml", "signoff/power_sources.toml", "signoff/implementation.toml"]
design = "build/function/design.json"
patience = 10

# FUNCTION CHECKS WITHOUT THE LISTED RUNS
# The same bench and design as the grade's configuration, less the runs whose checks the RTL no
# longer meets by design (signoff/pending), so that coverage and the mutant draw can be measured.
# Only its coverage and mutant checks are run.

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
