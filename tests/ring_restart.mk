# RING AFTER A STOP OF ITS BRANCH CLOCK
# Each run stops the ring branch in dropouts of a few lengths and checks RING_LATE 0 and every photon
# of the first whole codeword after each dropout. access: high rate at full load, each dropout ended
# by the transfer after a RING_LATE read, which has opened the branch about 200 ns before. held: low
# rate at 750 events a lane in 1,000 cycles, CONTROL bit 0 held with no access. idle: high rate,
# lanes idle, CONTROL bit 0 cleared 0.3 or 0.6 us after the write that set it, and traffic from the
# dropout's end. Each dropout ends shortly before a codeword starts. The bad case keeps the
# safe-symbol pipeline's values across the stop and resynchronizes only beyond 63 symbols, and every
# run must then count events in RING_LATE and miss photons in a codeword.
RING_RESTART_DIR = $(VERIFY_DIR)/ring_restart
RING_RESTART_BENCH = tests/ring_restart_tb.sv --top ring_restart_tb
RING_RESTART_RUNS = access:9.009 access:8 held:9.009 idle:9.009 idle:8
RING_RESTART_STALE = $(RING_RESTART_DIR)/bad/symbol_ring.sv

# $(call ring_restart_arguments,FILES,RUN:PERIOD) and $(call ring_restart_log,PREFIX,RUN:PERIOD)
ring_restart_arguments = $(KIT_MODELS) $(1) $(RING_RESTART_BENCH) +run=$(word 1,$(subst :, ,$(2))) \
  +period_ns=$(word 2,$(subst :, ,$(2))) +seed=1
ring_restart_log = $(RING_RESTART_DIR)/$(1)$(subst :,_,$(2)).log

.PHONY: ring_restart ring_restart_bad

ring_restart:
	$(foreach run,$(RING_RESTART_RUNS),$(call simulate,$(call ring_restart_log,,$(run)),RING RESTART PASS,$(call ring_restart_arguments,$(DESIGN_FILES),$(run))))
	@grep -h "RING_LATE\|stopped for" $(foreach run,$(RING_RESTART_RUNS),$(call ring_restart_log,,$(run)))

ring_restart_bad:
	@mkdir -p $(dir $(RING_RESTART_STALE))
	sed -f tests/cases/ring_restart_stale.sed rtl/symbol_ring.sv > $(RING_RESTART_STALE)
	@test $$(diff rtl/symbol_ring.sv $(RING_RESTART_STALE) | grep -c "^>") -eq 9 \
	  || { echo "tests/cases/ring_restart_stale.sed did not restore the nine lines"; exit 1; }
	$(foreach run,$(RING_RESTART_RUNS),$(call simulate_bad,$(call ring_restart_log,bad_,$(run)),ERROR RING_LATE,$(call ring_restart_arguments,$(subst rtl/symbol_ring.sv,$(RING_RESTART_STALE),$(DESIGN_FILES)),$(run))))
	@grep -h "ERROR RING_LATE" $(foreach run,$(RING_RESTART_RUNS),$(call ring_restart_log,bad_,$(run)))
	@for log in $(foreach run,$(RING_RESTART_RUNS),$(call ring_restart_log,bad_,$(run))); do \
	  grep -q "ERROR codeword .* lack their photon" $$log || { echo "$$log: every photon reached its codeword"; exit 1; }; done
	@echo "RING RESTART BAD CASE FAILED AS IT MUST"
