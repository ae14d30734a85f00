# THROUGHPUT OF THE 125 MHZ GRADE
# The grade's own bench on the RTL at clk_hi 8.0 ns, run 100 ppm slow against TDC time: the 0.45 ns
# slot stream at full load, the decoder at the grade's interface bounds, and rate switches under
# traffic with the stream checked on both rates, also at release 1.0's clk_hi and 0.5 ns slots, and
# with the FIFOs running empty through each switch (+sparse). The rate switch runs through a wrapper that reads
# the core clock inside the design.
THROUGHPUT_DIR = $(VERIFY_DIR)/throughput
THROUGHPUT_PERIOD = 8
THROUGHPUT_SEEDS = 1 2 3
THROUGHPUT_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/throughput_tb.sv --top throughput_tb
THROUGHPUT_STOP = $(KIT_MODELS) $(DESIGN_FILES) tests/throughput_tb.sv tests/cases/throughput_core_clock.sv --top throughput_core_clock
THROUGHPUT_REBASE = $(VERIFY_DIR)/bad/symbol_nco_fixed_rebase.sv
THROUGHPUT_REBASE_16 = $(VERIFY_DIR)/bad/symbol_nco_rebase_16.sv
THROUGHPUT_NO_STALL = $(VERIFY_DIR)/bad/slot_sync_no_switch_stall.sv

# The grade's symbol rate goal, from the FIGURE line of a throughput run
THROUGHPUT_GOAL = 111.1
symbol_rate_met = awk '$$1 == "FIGURE" && $$2 == "symbol_rate_msps" { found = 1; rate = $$3 } \
  END { if (!found) { print "no symbol rate in $(1)"; exit 2 } printf "symbol rate %s Msymbol/s, goal $(THROUGHPUT_GOAL)\n", rate; \
  exit rate < $(THROUGHPUT_GOAL) }' $(1)

.PHONY: throughput throughput_bad

throughput:
	$(call simulate,$(THROUGHPUT_DIR)/throughput.log,BENCH PASS,$(THROUGHPUT_BENCH) +test=throughput +seed=1 +period_ns=$(THROUGHPUT_PERIOD))
	$(call simulate,$(THROUGHPUT_DIR)/throughput_long.log,BENCH PASS,$(THROUGHPUT_BENCH) +test=throughput +codewords=30 +seed=2 +period_ns=$(THROUGHPUT_PERIOD))
	$(call simulate,$(THROUGHPUT_DIR)/decoder_bounds.log,BENCH PASS,$(THROUGHPUT_BENCH) +test=decoder_bounds +seed=1 +period_ns=$(THROUGHPUT_PERIOD))
	$(foreach seed,$(THROUGHPUT_SEEDS),$(call simulate,$(THROUGHPUT_DIR)/rate_switch_$(seed).log,CORE CLOCK STOP PASS,$(THROUGHPUT_STOP) +test=rate_switch +seed=$(seed) +period_ns=$(THROUGHPUT_PERIOD)))
	$(foreach seed,$(THROUGHPUT_SEEDS),$(call simulate,$(THROUGHPUT_DIR)/rate_switch_111_$(seed).log,CORE CLOCK STOP PASS,$(THROUGHPUT_STOP) +test=rate_switch +seed=$(seed) +symbol_ps=10000 +period_ns=9.009))
	$(foreach seed,$(THROUGHPUT_SEEDS),$(call simulate,$(THROUGHPUT_DIR)/rate_switch_sparse_$(seed).log,CORE CLOCK STOP PASS,$(THROUGHPUT_STOP) +test=rate_switch +sparse +seed=$(seed) +period_ns=$(THROUGHPUT_PERIOD)))
	$(foreach seed,$(THROUGHPUT_SEEDS),$(call simulate,$(THROUGHPUT_DIR)/rate_switch_sparse_111_$(seed).log,CORE CLOCK STOP PASS,$(THROUGHPUT_STOP) +test=rate_switch +sparse +seed=$(seed) +symbol_ps=10000 +period_ns=9.009))
	@grep -H "^FIGURE\|RING_LATE\|longest turnaround\|lowest input rate, one beat" $(THROUGHPUT_DIR)/throughput.log \
	  $(THROUGHPUT_DIR)/throughput_long.log $(THROUGHPUT_DIR)/decoder_bounds.log
	@grep -h "^CORE CLOCK STOP\|^KEPT SYMBOL" $(foreach seed,$(THROUGHPUT_SEEDS),$(foreach run,rate_switch rate_switch_111 rate_switch_sparse rate_switch_sparse_111,$(THROUGHPUT_DIR)/$(run)_$(seed).log))
	@grep -H "symbols checked against the stream\|rate switch: RING_LATE" $(foreach seed,$(THROUGHPUT_SEEDS),$(foreach run,rate_switch rate_switch_111 rate_switch_sparse rate_switch_sparse_111,$(THROUGHPUT_DIR)/$(run)_$(seed).log))
	@$(call symbol_rate_met,$(THROUGHPUT_DIR)/throughput.log)
	@$(call symbol_rate_met,$(THROUGHPUT_DIR)/throughput_long.log)

# The first bad case runs the core at release 1.0's 9.009 ns with the grade's 0.45 ns slots. The core
# then closes symbols 0.1% slower than they arrive, so the open-symbol window fills and events must
# land in RING_LATE. The others hold each interface check to its bound: a decoder at release 1.0's
# 50 Mbeat/s falls further behind the ring with every codeword, and a 6.0 ns clk_hi stops the core
# clock for less than the grade's shortest stop. The last puts back the NCO's fixed rebase of
# release 1.0 (16 symbols of 1,024 and 4,096 ticks), which at the grade's 921.6 ticks moves the
# low-rate symbols 1,638 ticks off their grid, so the low-rate stretches of a rate switch lose their
# photons. The next moves the base by 16 old periods' worth whatever it trails, as release 1.1 did, so
# the symbol after the one in progress at the switch keeps its start, and the wrapper's check of the
# kept symbol must fail. The last lets the mappers take events while the NCO moves its grid, so
# events after the switch time are mapped on the old grid, ahead of the new one, and the sparse
# run must count some in RING_LATE.
throughput_bad:
	$(call simulate_bad,$(THROUGHPUT_DIR)/bad_slow_core.log,BENCH FAIL,$(THROUGHPUT_BENCH) +test=throughput +seed=1 +period_ns=9.009 +period_ns=$(THROUGHPUT_PERIOD))
	@grep -q "ERROR throughput: RING_LATE [1-9]" $(THROUGHPUT_DIR)/bad_slow_core.log || \
	  { echo "the slow core clock raised no RING_LATE"; exit 1; }
	@grep -H "RING_LATE\|^FIGURE" $(THROUGHPUT_DIR)/bad_slow_core.log
	@$(call symbol_rate_met,$(THROUGHPUT_DIR)/bad_slow_core.log); test $$? -eq 1 || \
	  { echo "the slow core clock met the symbol rate goal"; exit 1; }
	$(call simulate_bad,$(THROUGHPUT_DIR)/bad_decoder_rate.log,BENCH FAIL,$(THROUGHPUT_BENCH) +test=decoder_bounds +beat_ns=20.0 +seed=1 +period_ns=$(THROUGHPUT_PERIOD))
	@grep -q "ERROR the stream fell [0-9]* ns further behind" $(THROUGHPUT_DIR)/bad_decoder_rate.log || \
	  { echo "the decoder at 50 Mbeat/s kept up with the ring"; exit 1; }
	$(call simulate_bad,$(THROUGHPUT_DIR)/bad_short_stop.log,CORE CLOCK STOP FAIL,$(THROUGHPUT_STOP) +test=rate_switch +seed=1 +period_ns=6.0 +period_ns=$(THROUGHPUT_PERIOD))
	@grep -q "CORE CLOCK ERROR stop of .* outside 24.5" $(THROUGHPUT_DIR)/bad_short_stop.log || \
	  { echo "no stop under 24.5 ns was reported at clk_hi 6.0 ns"; exit 1; }
	@mkdir -p $(dir $(THROUGHPUT_REBASE))
	sed -f tests/cases/throughput_fixed_rebase.sed rtl/symbol_nco.sv > $(THROUGHPUT_REBASE)
	@! cmp -s rtl/symbol_nco.sv $(THROUGHPUT_REBASE) || { echo "tests/cases/throughput_fixed_rebase.sed changed nothing"; exit 1; }
	@test $$(grep -c "rate_low ? -34'h0_C000_0000 : 34'h0_C000_0000;" $(THROUGHPUT_REBASE)) -eq 2 || \
	  { echo "$(THROUGHPUT_REBASE) does not move the base by the fixed 49,152 ticks in both directions"; exit 1; }
	$(call simulate_bad,$(THROUGHPUT_DIR)/bad_fixed_rebase.log,BENCH FAIL,$(subst rtl/symbol_nco.sv,$(THROUGHPUT_REBASE),$(THROUGHPUT_BENCH)) +test=rate_switch +seed=1 +period_ns=$(THROUGHPUT_PERIOD))
	@grep -q "ERROR stretch [0-9]* at low rate: [1-9][0-9]* of" $(THROUGHPUT_DIR)/bad_fixed_rebase.log || \
	  { echo "the fixed rebase left every low-rate photon in its slot"; exit 1; }
	@grep -h "ERROR stretch" $(THROUGHPUT_DIR)/bad_fixed_rebase.log
	sed -f tests/cases/throughput_rebase_16.sed rtl/symbol_nco.sv > $(THROUGHPUT_REBASE_16)
	@! cmp -s rtl/symbol_nco.sv $(THROUGHPUT_REBASE_16) || { echo "tests/cases/throughput_rebase_16.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(THROUGHPUT_DIR)/bad_rebase_16.log,CORE CLOCK STOP FAIL,$(subst rtl/symbol_nco.sv,$(THROUGHPUT_REBASE_16),$(THROUGHPUT_STOP)) +test=rate_switch +seed=1 +period_ns=$(THROUGHPUT_PERIOD))
	@grep -q "KEPT SYMBOL ERROR symbol [0-9]* kept, symbol [0-9]* in progress" $(THROUGHPUT_DIR)/bad_rebase_16.log || \
	  { echo "the move by 16 old periods kept the symbol in progress at every switch"; exit 1; }
	@grep -c "KEPT SYMBOL ERROR" $(THROUGHPUT_DIR)/bad_rebase_16.log
	sed -f tests/cases/throughput_no_switch_stall.sed rtl/slot_sync.sv > $(THROUGHPUT_NO_STALL)
	@test $$(diff rtl/slot_sync.sv $(THROUGHPUT_NO_STALL) | grep -c "^>") -eq 4 || \
	  { echo "tests/cases/throughput_no_switch_stall.sed did not free all four mappers"; exit 1; }
	$(call simulate_bad,$(THROUGHPUT_DIR)/bad_no_switch_stall.log,CORE CLOCK STOP FAIL,$(subst rtl/slot_sync.sv,$(THROUGHPUT_NO_STALL),$(THROUGHPUT_STOP)) +test=rate_switch +sparse +seed=1 +period_ns=$(THROUGHPUT_PERIOD))
	@grep -q "ERROR rate switch: RING_LATE [1-9]" $(THROUGHPUT_DIR)/bad_no_switch_stall.log || \
	  { echo "the mappers freed through the move raised no RING_LATE"; exit 1; }
	@grep -h "ERROR rate switch: RING_LATE" $(THROUGHPUT_DIR)/bad_no_switch_stall.log
	@echo "THROUGHPUT BAD CASES FAILED AS THEY MUST"
