# SCAN OUTPUTS IN FUNCTIONAL OPERATION
# The RTL ties the chain tails low, so only the final netlist can show a scan output gate left open.
# The bench's workload runs on it with scan_mode and scan_en low. The tail of SCAN_OUT_CHAIN must
# toggle in that run, or the bad case, which ties that chain's gate high at its scan_mode pin, would
# go unseen.
SCAN_OUT_DIR = $(VERIFY_DIR)/scan_out
SCAN_OUT_CHAIN = 10
SCAN_OUT_BAD = $(SCAN_OUT_DIR)/bad_mode_high
scan_out_run = $(SIMULATE_PARAMETER) WATCHED_CHAIN=$(SCAN_OUT_CHAIN) $(NETLIST_SIMULATION) $(1) $(BENCH_FILES) \
  tests/scan_out_tb.sv --top scan_out_tb +test=workload +seed=1

.PHONY: scan_out_quiet scan_out_quiet_bad

scan_out_quiet: $(FINAL_NETLIST)
	$(call simulate,$(SCAN_OUT_DIR)/final.log,SCAN OUT PASS,$(call scan_out_run,$(FINAL_NETLIST)))
	@grep "^SCAN OUT" $(SCAN_OUT_DIR)/final.log

scan_out_quiet_bad: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_OUT_BAD)
	python3 tests/cases/scan_out_mode_high.py $(FINAL_NETLIST) $(SCAN_OUT_BAD)/slot_sync.v $(SCAN_OUT_CHAIN)
	$(call simulate_bad,$(SCAN_OUT_BAD)/run.log,SCAN OUT FAIL,$(call scan_out_run,$(SCAN_OUT_BAD)/slot_sync.v))
	@grep "SCAN OUT ERROR" $(SCAN_OUT_BAD)/run.log
	@grep -q "SCAN OUT ERROR scan_out\[$(SCAN_OUT_CHAIN)\] is 1 with scan_mode low, chain tail 1" $(SCAN_OUT_BAD)/run.log \
	  || { echo "scan_out[$(SCAN_OUT_CHAIN)] was not seen high with the gate's scan_mode pin tied high"; exit 1; }
	@! grep "SCAN OUT ERROR scan_out\[[0-9]*\]" $(SCAN_OUT_BAD)/run.log | grep -v "scan_out\[$(SCAN_OUT_CHAIN)\]" \
	  || { echo "scan outputs other than scan_out[$(SCAN_OUT_CHAIN)] were seen high or unknown"; exit 1; }
	@echo "SCAN OUT BAD CASE FAILED AS IT MUST"
