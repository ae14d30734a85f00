# TWO-CYCLE RING READ
# The testbench's workload and latency runs on the RTL at the 125 MHz grade's clk_hi and symbol, with
# the ring's assertions: each ring SRAM disabled in the cycle after an access, one request at a time
# for each SRAM, and every placed symbol taken from a valid mapped beat. The first bad case brings
# back the layout in which word bit 10 selects the SRAM of a pair, so that the stream reads one
# SRAM in consecutive cycles. The second lets the stream start on a buffer that is still being
# written, so that the writer and the stream request one SRAM together.
RING_READ_DIR = $(VERIFY_DIR)/ring_read
RING_READ_PERIOD = 8
RING_READ_TESTS = workload latency
RING_READ_ASSERTION = u_ring_ram.idle_cycle
RING_REQUEST_ASSERTION = u_symbol_ring.g_macro.*one_request
RING_SYMBOL_ASSERTION = u_symbol_ring.g_lane.*symbol_with_valid
RING_READ_GRADE_workload = +symbol_ps=9000 +drift_ppm=100
ring_read_run = $(KIT_MODELS) $(1) $(BENCH_FILES) --top slot_sync_tb +test=$(2) +seed=1 $(RING_READ_GRADE_$(2)) \
  +period_ns=$(RING_READ_PERIOD)

# $(call ring_bad_copy,CASE,FILE) writes the ring RTL with the sed script tests/cases/CASE.sed applied.
define ring_bad_copy
	@mkdir -p $(dir $(2))
	sed -f tests/cases/$(1).sed rtl/symbol_ring.sv > $(2)
	@! cmp -s rtl/symbol_ring.sv $(2) || { echo "tests/cases/$(1).sed changed nothing"; exit 1; }
endef

.PHONY: ring_read ring_read_bad

ring_read:
	$(foreach test,$(RING_READ_TESTS),$(call simulate,$(RING_READ_DIR)/$(test).log,BENCH PASS,$(call ring_read_run,$(DESIGN_FILES),$(test))))
	@! grep -l -e "$(RING_READ_ASSERTION)" -e "$(RING_REQUEST_ASSERTION)" -e "$(RING_SYMBOL_ASSERTION)" \
	  $(foreach test,$(RING_READ_TESTS),$(RING_READ_DIR)/$(test).log) || { echo "a ring assertion failed"; exit 1; }

ring_read_bad:
	$(call ring_bad_copy,ring_alternation,$(RING_READ_DIR)/bad/alternation/symbol_ring.sv)
	$(call simulate_bad,$(RING_READ_DIR)/bad_alternation.log,$(RING_READ_ASSERTION),$(call ring_read_run,$(subst rtl/symbol_ring.sv,$(RING_READ_DIR)/bad/alternation/symbol_ring.sv,$(DESIGN_FILES)),workload))
	$(call ring_bad_copy,ring_stream_while_writing,$(RING_READ_DIR)/bad/stream_while_writing/symbol_ring.sv)
	$(call simulate_bad,$(RING_READ_DIR)/bad_stream_while_writing.log,$(RING_REQUEST_ASSERTION),$(call ring_read_run,$(subst rtl/symbol_ring.sv,$(RING_READ_DIR)/bad/stream_while_writing/symbol_ring.sv,$(DESIGN_FILES)),workload))
	@echo "RING READ BAD CASES FAILED AS THEY MUST"
