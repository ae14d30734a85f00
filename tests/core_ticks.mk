# CORE PERIOD IN A FREE RUN
# While a tdc_rst_n inside a dropout holds TDC time invalid, the NCO counts time in core cycles of
# the measured core period. The bench resets the tdc side in a dropout soon after the core reset,
# soon after a switch back to high rate, and just after a switch made inside the dropout, each
# before the first full measurement of the core period. It checks the NCO's grid after each
# dropout and every photon of the whole codewords that follow. The runs take the 125 MHz grade's
# clk_hi with tdc_rst_n at its 100 ns minimum and held for 20 us, and release 1.0's clk_hi. Every
# run writes CORE_TICKS_HI and CORE_TICKS_LO at bring-up from the bench's clock periods, unless it
# is given +write_nominal=0. The held run without them starts each free run after the early estimate
# at 256 cycles, which must then replace the reset value of 9.009 ns.
CORE_TICKS_DIR = $(VERIFY_DIR)/core_ticks
CORE_TICKS_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/core_ticks_tb.sv --top core_ticks_tb
CORE_TICKS_LOGS = $(foreach run,minimum_1 minimum_2 held held_unwritten held_111,$(CORE_TICKS_DIR)/$(run).log)
CORE_TICKS_NOMINAL = $(CORE_TICKS_DIR)/bad/symbol_nco.sv

.PHONY: core_ticks core_ticks_bad

core_ticks:
	$(call simulate,$(CORE_TICKS_DIR)/minimum_1.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=1 +period_ns=8)
	$(call simulate,$(CORE_TICKS_DIR)/minimum_2.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=2 +period_ns=8)
	$(call simulate,$(CORE_TICKS_DIR)/held.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=1 +hold_ns=20000 +period_ns=8)
	$(call simulate,$(CORE_TICKS_DIR)/held_unwritten.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=1 +hold_ns=20000 +period_ns=8 +write_nominal=0)
	$(call simulate,$(CORE_TICKS_DIR)/held_111.log,CORE TICKS PASS,$(CORE_TICKS_BENCH) +seed=3 +hold_ns=20000 +symbol_ps=10000 +period_ns=9.009)
	@grep -H "FREE RUN [0-9]\|codewords received" $(CORE_TICKS_LOGS)

# The bad case puts back the built-in nominal period, 9.009 ns for clk_hi, after a reset and at every
# rate change, whatever CORE_TICKS_HI holds, with no early estimate. At 8.0 ns each 20 us free run
# then ends far ahead of TDC time, and the NCO must anchor anew in all three cases and lose the
# photons' symbols.
core_ticks_bad:
	@mkdir -p $(dir $(CORE_TICKS_NOMINAL))
	sed -f tests/cases/core_ticks_nominal_seed.sed rtl/symbol_nco.sv > $(CORE_TICKS_NOMINAL)
	@grep -q "core_ticks <= rate_low ? CORE_TICKS_LO : CORE_TICKS_HI;" $(CORE_TICKS_NOMINAL) \
	  && grep -q "assign nominal_ticks = rate_low ? CORE_TICKS_LO : CORE_TICKS_HI;" $(CORE_TICKS_NOMINAL) \
	  && ! grep -q "core_ticks <= early_ticks;\|core_ticks_other : nominal_ticks;" $(CORE_TICKS_NOMINAL) \
	  || { echo "tests/cases/core_ticks_nominal_seed.sed did not restore the nominal period"; exit 1; }
	$(call simulate_bad,$(CORE_TICKS_DIR)/bad_nominal_seed.log,CORE TICKS FAIL,$(subst rtl/symbol_nco.sv,$(CORE_TICKS_NOMINAL),$(CORE_TICKS_BENCH)) +seed=1 +hold_ns=20000 +period_ns=8)
	@test $$(grep -c "ERROR the NCO anchored anew" $(CORE_TICKS_DIR)/bad_nominal_seed.log) -eq 3 || \
	  { echo "the nominal period kept the NCO's anchor in some case"; exit 1; }
	@grep -q "ERROR codeword .* symbols lack their photon" $(CORE_TICKS_DIR)/bad_nominal_seed.log || \
	  { echo "the nominal period left every photon in its symbol"; exit 1; }
	@grep -h "FREE RUN [0-9]\|lack their photon" $(CORE_TICKS_DIR)/bad_nominal_seed.log
	@echo "CORE TICKS BAD CASE FAILED AS IT MUST"

# FREE RUN CASES AT 8.0 NS
# Each case runs with the stream and background traffic on every lane, and is judged by the NCO's
# anchor, its grid after the dropout, the estimate at the return against the core periods summed,
# and every photon of the codewords that follow. Each held run that can re-anchor the NCO comes
# last in its target, so that the runs before it still give their figures, and the held switch in
# a free run has a target of its own.
# restart: the tdc_rst_n comes 1 us after TDC time first becomes valid, inside a dropout entered
#   before it, so the free run takes the nominal clk_hi period.
# late_nominal: as restart, with CORE_TICKS_HI at its reset value until just after the anchor and
#   written then, so the free run must take the written period.
# unmeasured: the first switch to clk_lo after reset, or the first to clk_hi after the core went to
#   low rate before TDC time was valid, inside a dropout and followed at once by the tdc_rst_n.
# window: the RATE write is timed so that a 4,096-cycle window, or the early estimate at cycle
#   256, ends on a clk_lo edge before the NCO's rate change, and the period kept for clk_hi then
#   serves a free run after a switch back in a dropout.
# free_run_switch: a switch to low and later to high rate, each made inside the tdc_rst_n.
# registers: CORE_TICKS_HI and CORE_TICKS_LO after reset, written and read back, and the unlisted
#   words on either side of them.
CORE_TICKS_CASE_DIR = $(VERIFY_DIR)/core_ticks_cases
CORE_TICKS_CASE_BENCH = $(CORE_TICKS_BENCH) +period_ns=8
CORE_TICKS_FIGURES = FREE RUN [0-9]\|WINDOW\|kept\|NOMINAL WRITE\|codewords received

# $(call core_ticks_case,NAME,ARGUMENTS)
core_ticks_case = $(call simulate,$(CORE_TICKS_CASE_DIR)/$(1).log,CORE TICKS PASS,$(CORE_TICKS_CASE_BENCH) $(2))
core_ticks_figures = @grep -H "$(CORE_TICKS_FIGURES)" $(foreach run,$(1),$(CORE_TICKS_CASE_DIR)/$(run).log)

.PHONY: core_ticks_cases core_ticks_registers core_ticks_restart core_ticks_late_nominal core_ticks_unmeasured \
        core_ticks_window core_ticks_free_run_switch core_ticks_free_run_switch_held core_ticks_cases_bad

core_ticks_cases: core_ticks_registers core_ticks_restart core_ticks_late_nominal core_ticks_unmeasured \
                  core_ticks_window core_ticks_free_run_switch core_ticks_free_run_switch_held

core_ticks_registers:
	$(call core_ticks_case,registers,+run=registers +seed=1)

core_ticks_restart:
	$(call core_ticks_case,restart_1,+run=restart +seed=1 +delay_ns=1000)
	$(call core_ticks_case,restart_2,+run=restart +seed=2 +delay_ns=1000)
	$(call core_ticks_case,restart_5500,+run=restart +seed=3 +delay_ns=1000 +hold_ns=5500)
	$(call core_ticks_figures,restart_1 restart_2 restart_5500)
	$(call core_ticks_case,restart_held,+run=restart +seed=1 +delay_ns=1000 +hold_ns=20000)

core_ticks_late_nominal:
	$(call core_ticks_case,late_nominal_held,+run=late_nominal +seed=1 +delay_ns=1000 +hold_ns=20000)
	$(call core_ticks_figures,late_nominal_held)

core_ticks_unmeasured:
	$(call core_ticks_case,unmeasured_low_1,+run=unmeasured_low +seed=1 +delay_ns=5000)
	$(call core_ticks_case,unmeasured_low_held,+run=unmeasured_low +seed=2 +delay_ns=5000 +hold_ns=20000)
	$(call core_ticks_case,unmeasured_high_1,+run=unmeasured_high +seed=1 +delay_ns=5000)
	$(call core_ticks_figures,unmeasured_low_1 unmeasured_low_held unmeasured_high_1)
	$(call core_ticks_case,unmeasured_high_held,+run=unmeasured_high +seed=1 +delay_ns=5000 +hold_ns=20000)

core_ticks_window:
	$(call core_ticks_case,window_end,+run=window +window_count=0 +seed=1 +hold_ns=20000)
	$(call core_ticks_case,window_early,+run=window +window_count=256 +seed=2 +hold_ns=20000)
	$(call core_ticks_figures,window_end window_early)

core_ticks_free_run_switch:
	$(call core_ticks_case,free_run_switch_2000,+run=free_run_switch +seed=1 +hold_ns=2000 +switch_after_ns=500)
	$(call core_ticks_figures,free_run_switch_2000)

core_ticks_free_run_switch_held:
	$(call core_ticks_case,free_run_switch_held,+run=free_run_switch +seed=2 +hold_ns=20000 +switch_after_ns=5000)
	$(call core_ticks_figures,free_run_switch_held)

# Each bad case must fail its check: an estimate that drops the carry into its upper part, the
# built-in nominal period after every rate change, a nominal clk_lo period 25% long, a rebase that
# always keeps the symbol 14 periods ahead of the base, a clk_hi period taken as measured from the
# start of the first window, so that a write of CORE_TICKS_HI after the anchor is ignored,
# CORE_TICKS_HI left at its reset value of 9.009 ns, which is 12.6% long at 8.0 ns, and an address
# decode that also serves the two unlisted words beside the nominal period registers.
CORE_TICKS_BAD_DIR = $(CORE_TICKS_CASE_DIR)/bad
CORE_TICKS_DECODE = $(CORE_TICKS_BAD_DIR)/core_ticks_wide_decode/ahb_slave.sv

# $(call core_ticks_bad_case,SED,LOG,MESSAGE,ARGUMENTS)
define core_ticks_bad_case
	@mkdir -p $(CORE_TICKS_BAD_DIR)/$(1)
	sed -f tests/cases/$(1).sed rtl/symbol_nco.sv > $(CORE_TICKS_BAD_DIR)/$(1)/symbol_nco.sv
	@! cmp -s rtl/symbol_nco.sv $(CORE_TICKS_BAD_DIR)/$(1)/symbol_nco.sv || { echo "tests/cases/$(1).sed changed nothing"; exit 1; }
	$(call simulate_bad,$(CORE_TICKS_BAD_DIR)/$(2).log,CORE TICKS FAIL,$(subst rtl/symbol_nco.sv,$(CORE_TICKS_BAD_DIR)/$(1)/symbol_nco.sv,$(CORE_TICKS_CASE_BENCH)) $(4))
	@grep -q "$(3)" $(CORE_TICKS_BAD_DIR)/$(2).log || { echo "tests/cases/$(1).sed did not give: $(3)"; exit 1; }

endef

core_ticks_cases_bad:
	$(call core_ticks_bad_case,core_ticks_free_carry,restart_free_carry,ERROR free run 1: estimate .* the core periods summed give,+run=restart +seed=1 +delay_ns=1000)
	$(call core_ticks_bad_case,core_ticks_nominal_seed,window_nominal_seed,ERROR the NCO anchored anew,+run=window +window_count=0 +seed=1 +hold_ns=20000)
	$(call core_ticks_bad_case,core_ticks_lo_long,unmeasured_low_long,ERROR the NCO anchored anew,+run=unmeasured_low +seed=2 +delay_ns=5000 +hold_ns=20000)
	$(call core_ticks_bad_case,core_ticks_rebase_14,seeded_rebase_14,ERROR .* kept its start,+seed=1)
	$(call core_ticks_bad_case,core_ticks_measured_early,late_nominal_measured_early,ERROR codeword .* symbols lack their photon,+run=late_nominal +seed=1 +delay_ns=1000 +hold_ns=20000)
	$(call simulate_bad,$(CORE_TICKS_BAD_DIR)/restart_unwritten.log,CORE TICKS FAIL,$(CORE_TICKS_CASE_BENCH) +run=restart +seed=1 +delay_ns=1000 +hold_ns=20000 +write_nominal=0)
	@grep -q "ERROR the NCO anchored anew" $(CORE_TICKS_BAD_DIR)/restart_unwritten.log \
	  || { echo "the reset value of CORE_TICKS_HI kept the NCO's anchor"; exit 1; }
	@grep -h "FREE RUN [0-9]\|lack their photon" $(CORE_TICKS_BAD_DIR)/restart_unwritten.log
	@mkdir -p $(dir $(CORE_TICKS_DECODE))
	sed -f tests/cases/core_ticks_wide_decode.sed rtl/ahb_slave.sv > $(CORE_TICKS_DECODE)
	@! cmp -s rtl/ahb_slave.sv $(CORE_TICKS_DECODE) || { echo "tests/cases/core_ticks_wide_decode.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(CORE_TICKS_BAD_DIR)/registers_wide_decode.log,CORE TICKS FAIL,$(subst rtl/ahb_slave.sv,$(CORE_TICKS_DECODE),$(CORE_TICKS_CASE_BENCH)) +run=registers +seed=1)
	@grep -q "ERROR .* ended OKAY, the map does not list it" $(CORE_TICKS_BAD_DIR)/registers_wide_decode.log \
	  || { echo "tests/cases/core_ticks_wide_decode.sed did not open the unlisted words"; exit 1; }
	@echo "CORE TICKS CASE BAD CASES FAILED AS THEY MUST"
