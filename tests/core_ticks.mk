# CORE PERIOD IN A FREE RUN
# While a tdc_rst_n inside a dropout holds TDC time invalid, the NCO counts time in core cycles of
# the measured core period. The bench resets the tdc side in a dropout soon after the core reset,
# soon after a switch back to high rate, and just after a switch made inside the dropout, each
# before the first full measurement of the core period. It checks the NCO's grid after each
# dropout and every photon of the whole codewords that follow. The runs take the 125 MHz grade's
# clk_hi with tdc_rst_n at its 100 ns minimum and held for 20 us, and release 1.0's clk_hi.
CORE_TICKS_DIR = $(VERIFY_DIR)/core_ticks
CORE_TICKS_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/core_ticks_tb.sv --top core_ticks_tb
CORE_TICKS_LOGS = $(foreach run,minimum_1 minimum_2 held held_111,$(CORE_TICKS_DIR)/$(run).log)
CORE_TICKS_NOMINAL = $(CORE_TICKS_DIR)/bad/symbol_nco.sv

.PHONY: core_ticks core_ticks_bad

core_ticks:
	$(call simulate,$(CORE_TICKS_DIR)/minimum_1.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=1 +period_ns=8)
	$(call simulate,$(CORE_TICKS_DIR)/minimum_2.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=2 +period_ns=8)
	$(call simulate,$(CORE_TICKS_DIR)/held.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=1 +hold_ns=20000 +period_ns=8)
	$(call simulate,$(CORE_TICKS_DIR)/held_111.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=3 +hold_ns=20000 +symbol_ps=10000 +period_ns=9.009)
	@grep -H "FREE RUN [0-9]\|codewords received" $(CORE_TICKS_LOGS)

# The bad case puts back the nominal period after a reset and at every rate change, with no early
# estimate. At 8.0 ns each 20 us free run then ends far ahead of TDC time, and the NCO must anchor
# anew in all three cases and lose the photons' symbols.
core_ticks_bad:
	@mkdir -p $(dir $(CORE_TICKS_NOMINAL))
	sed -f tests/cases/core_ticks_nominal_seed.sed rtl/symbol_nco.sv > $(CORE_TICKS_NOMINAL)
	@grep -q "core_ticks <= rate_low ? CORE_TICKS_LO : CORE_TICKS_HI;" $(CORE_TICKS_NOMINAL) \
	  && ! grep -q "core_ticks <= early_ticks;\|core_ticks <= core_ticks_other;" $(CORE_TICKS_NOMINAL) \
	  || { echo "tests/cases/core_ticks_nominal_seed.sed did not restore the nominal period"; exit 1; }
	$(call simulate_bad,$(CORE_TICKS_DIR)/bad_nominal_seed.log,CORE TICKS FAIL,$(subst rtl/symbol_nco.sv,$(CORE_TICKS_NOMINAL),$(CORE_TICKS_BENCH)) +seed=1 +hold_ns=20000 +period_ns=8)
	@test $$(grep -c "ERROR the NCO anchored anew" $(CORE_TICKS_DIR)/bad_nominal_seed.log) -eq 3 || \
	  { echo "the nominal period kept the NCO's anchor in some case"; exit 1; }
	@grep -q "ERROR codeword .* symbols lack their photon" $(CORE_TICKS_DIR)/bad_nominal_seed.log || \
	  { echo "the nominal period left every photon in its symbol"; exit 1; }
	@grep -h "FREE RUN [0-9]\|lack their photon" $(CORE_TICKS_DIR)/bad_nominal_seed.log
	@echo "CORE TICKS BAD CASE FAILED AS IT MUST"
