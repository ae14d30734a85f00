# TWO-CYCLE RING READ
# The testbench's workload and latency runs on the RTL at the 125 MHz grade's clk_hi, with the
# assertion that keeps each ring SRAM disabled in the cycle after an access. The bad case brings
# back the layout in which word bit 10 selects the SRAM of a pair, so that the stream reads one
# SRAM in consecutive cycles.
RING_READ_DIR = $(VERIFY_DIR)/ring_read
RING_READ_PERIOD = 8
RING_READ_TESTS = workload latency
RING_READ_ASSERTION = u_ring_ram.idle_cycle
ring_read_run = $(KIT_MODELS) $(1) $(BENCH_FILES) --top slot_sync_tb +test=$(2) +seed=1 +period_ns=$(RING_READ_PERIOD)

.PHONY: ring_read ring_read_bad

ring_read:
	$(foreach test,$(RING_READ_TESTS),$(call simulate,$(RING_READ_DIR)/$(test).log,BENCH PASS,$(call ring_read_run,$(DESIGN_FILES),$(test))))
	@! grep -l "$(RING_READ_ASSERTION)" $(foreach test,$(RING_READ_TESTS),$(RING_READ_DIR)/$(test).log) \
	  || { echo "a ring SRAM was enabled in two consecutive cycles"; exit 1; }

ring_read_bad:
	@mkdir -p $(VERIFY_DIR)/bad
	sed -f tests/cases/ring_alternation.sed rtl/symbol_ring.sv > $(VERIFY_DIR)/bad/symbol_ring.sv
	@! cmp -s rtl/symbol_ring.sv $(VERIFY_DIR)/bad/symbol_ring.sv || { echo "tests/cases/ring_alternation.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(RING_READ_DIR)/bad_alternation.log,$(RING_READ_ASSERTION),$(call ring_read_run,$(subst rtl/symbol_ring.sv,$(VERIFY_DIR)/bad/symbol_ring.sv,$(DESIGN_FILES)),workload))
	@echo "RING READ BAD CASE FAILED AS IT MUST"
