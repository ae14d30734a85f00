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

# OWN BENCHES OF THE CHANGED RULES
# The benches that check the mended rules at the ports also count for coverage and the mutant draw.
[[extra_bench]]
top = "access_reset_tb"
files = ["tests/access_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]
top = "rate_rewrite_tb"
files = ["tests/rate_rewrite_tb.sv"]
plusargs = ["+seed=2 +symbol_ps=9000"]

[[extra_bench]]
top = "tdc_restart_tb"
files = ["tests/tdc_restart_tb.sv"]
plusargs = ["+run=held +seed=1", "+run=held +dropout=1 +seed=1", "+run=long_hold +seed=1", "+run=idle +seed=1",
            "+run=spread +symbol_ps=9000 +seed=1", "+run=spread +dropout=1 +symbol_ps=9000 +seed=1"]

[[extra_bench]]
top = "ring_restart_tb"
files = ["tests/ring_restart_tb.sv"]
plusargs = ["+run=access +seed=1", "+run=idle +seed=1"]

[[extra_bench]]
top = "dropout_slow_reader_tb"
files = ["tests/dropout_slow_reader_tb.sv"]
plusargs = ["+low=0 +seed=1"]

[[extra_bench]]
top = "loop_rate_tb"
files = ["tests/loop_rate_tb.sv"]
plusargs = ["+codewords=30 +ppm=1 +offset_ticks=-7 +seed=3 +symbol_ps=9000",
            "+test=limit +seed=1 +symbol_ps=9000"]
