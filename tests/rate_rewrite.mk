# RATE WRITTEN AGAIN DURING OR JUST AFTER A SWITCH
# RATE is written 1 and then 0 under traffic on every lane, the second write 0 to 80 ns after the
# first or 0 to 300 ns after CLOCK_STATUS bit 4 has fallen. After each pair the NCO's base must lie
# on the grid that the two kept symbols give, each rate change must follow the core clock's change
# within a few edges, and every photon must land in its symbol, with RING_LATE 0. The runs take
# release 1.0's clk_hi and symbol, and the 125 MHz grade's.
RATE_REWRITE_DIR = $(VERIFY_DIR)/rate_rewrite
RATE_REWRITE_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/rate_rewrite_tb.sv --top rate_rewrite_tb
RATE_REWRITE_LOGS = $(RATE_REWRITE_DIR)/rtl_111.log $(RATE_REWRITE_DIR)/rtl_125.log
RATE_REWRITE_BAD_DIR = $(RATE_REWRITE_DIR)/bad

.PHONY: rate_rewrite rate_rewrite_bad

rate_rewrite:
	$(call simulate,$(RATE_REWRITE_DIR)/rtl_111.log,RATE REWRITE PASS,$(RATE_REWRITE_BENCH) +seed=1 +period_ns=9.009)
	$(call simulate,$(RATE_REWRITE_DIR)/rtl_125.log,RATE REWRITE PASS,$(RATE_REWRITE_BENCH) +seed=2 +period_ns=8 +symbol_ps=9000)
	@grep -H "switch pairs" $(RATE_REWRITE_LOGS)

# Each bad case must fail. early_status ends the switch at CLOCK_STATUS when both chains have
# changed, so the next switch starts during the NCO's rebase and the core holds the new rate until
# the grid has settled, later than the clock. rate_taken lets the core take a new rate during a
# rebase, which restarts it on the grid held at the old period, and the hresetn pairs move the grid.
# With both, as before the mend, the second write moves the grid in every kind of pair.
RATE_REWRITE_AHB = $(RATE_REWRITE_BAD_DIR)/ahb_slave.sv
RATE_REWRITE_BRANCH = $(RATE_REWRITE_BAD_DIR)/branch_control.sv
RATE_REWRITE_111 = +seed=1 +period_ns=9.009

rate_rewrite_bad:
	@mkdir -p $(RATE_REWRITE_BAD_DIR)
	sed -f tests/cases/rate_rewrite_early_status.sed rtl/ahb_slave.sv > $(RATE_REWRITE_AHB)
	@! cmp -s rtl/ahb_slave.sv $(RATE_REWRITE_AHB) || { echo "tests/cases/rate_rewrite_early_status.sed changed nothing"; exit 1; }
	sed -f tests/cases/rate_rewrite_rate_taken.sed rtl/branch_control.sv > $(RATE_REWRITE_BRANCH)
	@! cmp -s rtl/branch_control.sv $(RATE_REWRITE_BRANCH) || { echo "tests/cases/rate_rewrite_rate_taken.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(RATE_REWRITE_DIR)/bad_early_status.log,RATE REWRITE FAIL,$(subst rtl/ahb_slave.sv,$(RATE_REWRITE_AHB),$(RATE_REWRITE_BENCH)) $(RATE_REWRITE_111))
	@grep -q "ERROR second write .* core clock edges after the core clock had changed" $(RATE_REWRITE_DIR)/bad_early_status.log \
	  || { echo "tests/cases/rate_rewrite_early_status.sed left every rate change on its clock"; exit 1; }
	$(call simulate_bad,$(RATE_REWRITE_DIR)/bad_rate_taken.log,RATE REWRITE FAIL,$(subst rtl/branch_control.sv,$(RATE_REWRITE_BRANCH),$(RATE_REWRITE_BENCH)) $(RATE_REWRITE_111))
	@grep -q "ERROR hresetn .* off the grid" $(RATE_REWRITE_DIR)/bad_rate_taken.log \
	  || { echo "tests/cases/rate_rewrite_rate_taken.sed left the grid in place after an hresetn"; exit 1; }
	$(call simulate_bad,$(RATE_REWRITE_DIR)/bad_both.log,RATE REWRITE FAIL,$(subst rtl/branch_control.sv,$(RATE_REWRITE_BRANCH),$(subst rtl/ahb_slave.sv,$(RATE_REWRITE_AHB),$(RATE_REWRITE_BENCH))) $(RATE_REWRITE_111))
	@grep -q "ERROR second write .* after the first: NCO base .* off the grid" $(RATE_REWRITE_DIR)/bad_both.log \
	  && grep -q "ERROR second write .* after bit 4 fell: NCO base .* off the grid" $(RATE_REWRITE_DIR)/bad_both.log \
	  && grep -q "ERROR RING_LATE" $(RATE_REWRITE_DIR)/bad_both.log \
	  || { echo "the RTL before the mend kept the grid in some kind of pair, or RING_LATE at 0"; exit 1; }
	@grep -h "switch pairs\|RING_LATE" $(RATE_REWRITE_DIR)/bad_early_status.log $(RATE_REWRITE_DIR)/bad_rate_taken.log $(RATE_REWRITE_DIR)/bad_both.log
	@echo "RATE REWRITE BAD CASES FAILED AS THEY MUST"
