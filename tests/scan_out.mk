# SCAN OUTPUTS IN FUNCTIONAL OPERATION
# The RTL ties the chain tails low, so only the final netlist can show a scan output gate left open.
# The bench's workload runs on it with scan_mode and scan_en low, and every chain's tail must be seen
# at 1 there. The testbench forces each chain's last flop, as traced in the netlist under test, to 1
# before the bring-up, since most tails rest at 0 in the workload. The bad case ties the gate of
# SCAN_OUT_CHAIN, one of those quiet chains, high at its scan_mode pin.
SCAN_OUT_DIR = $(VERIFY_DIR)/scan_out
SCAN_OUT_CHAIN = 3
SCAN_OUT_BAD = $(SCAN_OUT_DIR)/bad_mode_high
scan_out_run = +incdir+$(2) $(NETLIST_SIMULATION) $(1) $(BENCH_FILES) tests/scan_out_tb.sv --top scan_out_tb \
  +test=workload +seed=1

# $(call scan_out_tails,NETLIST,DIR) writes the routines that read, force and release the Q pin of
# each chain's last flop into DIR/chain_tails.svh.
define scan_out_tails
	@mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --chains $(SCAN_CHAINS) --report $(2)/chains.txt \
	  --include $(2)/scan_chains.svh > /dev/null || { cat $(2)/chains.txt; exit 1; }
	awk '/^chain / { pin = sprintf("bench.dut.\\%s .Q", $$NF); \
	    state = state sprintf("    %d: return %s;\n", $$2, pin); \
	    force = force sprintf("    %d: force %s = tail_drive[%d];\n", $$2, pin, $$2); \
	    free = free sprintf("    %d: release %s;\n", $$2, pin) } \
	  END { printf "function automatic logic tail_state(int chain);\n  case (chain)\n%s  endcase\n  return 1\047bx;\nendfunction\n\n", state; \
	        printf "task automatic force_tail(int chain);\n  case (chain)\n%s  endcase\nendtask\n\n", force; \
	        printf "task automatic release_tail(int chain);\n  case (chain)\n%s  endcase\nendtask\n", free }' \
	  $(2)/chains.txt > $(2)/chain_tails.svh

endef

.PHONY: scan_out_quiet scan_out_quiet_bad

scan_out_quiet: $(FINAL_NETLIST)
	$(call scan_out_tails,$(FINAL_NETLIST),$(SCAN_OUT_DIR))
	$(call simulate,$(SCAN_OUT_DIR)/final.log,SCAN OUT PASS,$(call scan_out_run,$(FINAL_NETLIST),$(SCAN_OUT_DIR)))
	@grep "^SCAN OUT" $(SCAN_OUT_DIR)/final.log

scan_out_quiet_bad: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_OUT_BAD)
	python3 tests/cases/scan_out_mode_high.py $(FINAL_NETLIST) $(SCAN_OUT_BAD)/slot_sync.v $(SCAN_OUT_CHAIN)
	$(call scan_out_tails,$(SCAN_OUT_BAD)/slot_sync.v,$(SCAN_OUT_BAD))
	$(call simulate_bad,$(SCAN_OUT_BAD)/run.log,SCAN OUT FAIL,$(call scan_out_run,$(SCAN_OUT_BAD)/slot_sync.v,$(SCAN_OUT_BAD)))
	@grep "SCAN OUT ERROR" $(SCAN_OUT_BAD)/run.log
	@grep -q "SCAN OUT ERROR scan_out\[$(SCAN_OUT_CHAIN)\] is 1 with scan_mode low, chain tail 1" $(SCAN_OUT_BAD)/run.log \
	  || { echo "scan_out[$(SCAN_OUT_CHAIN)] was not seen high with the gate's scan_mode pin tied high"; exit 1; }
	@! grep "SCAN OUT ERROR scan_out\[[0-9]*\]" $(SCAN_OUT_BAD)/run.log | grep -v "scan_out\[$(SCAN_OUT_CHAIN)\]" \
	  || { echo "scan outputs other than scan_out[$(SCAN_OUT_CHAIN)] were seen high or unknown"; exit 1; }
	@echo "SCAN OUT BAD CASE FAILED AS IT MUST"

# UNKNOWN CHAIN TAILS
# The same run with the four histogram SRAMs watched at their pins. Each read that returns unknown bits
# is classed by the word's last write, and the last reads before the end are listed. A read of a word
# last written with known data, or an unknown write into such a word, is a fault.
SCAN_OUT_TRACE_DIR = $(VERIFY_DIR)/scan_out_trace

.PHONY: scan_out_trace

scan_out_trace: $(FINAL_NETLIST)
	$(call scan_out_tails,$(FINAL_NETLIST),$(SCAN_OUT_TRACE_DIR))
	$(call simulate,$(SCAN_OUT_TRACE_DIR)/final.log,SCAN OUT PASS,$(subst --top scan_out_tb,tests/scan_out_trace_tb.sv --top scan_out_trace_tb,$(call scan_out_run,$(FINAL_NETLIST),$(SCAN_OUT_TRACE_DIR))))
	@grep "^TRACE\|^SCAN OUT chain" $(SCAN_OUT_TRACE_DIR)/final.log
	@! grep -q "^TRACE FAULT" $(SCAN_OUT_TRACE_DIR)/final.log || { echo "unknown bits came from a known histogram word"; exit 1; }

# The bad case leaves the D pin of the forwarding match register of histogram SCAN_OUT_TRACE_LANE open, so
# unknown counts reach words that the bench has written.
SCAN_OUT_TRACE_LANE = 2
SCAN_OUT_TRACE_BAD = $(SCAN_OUT_TRACE_DIR)/bad_forward_open

.PHONY: scan_out_trace_bad

scan_out_trace_bad: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_OUT_TRACE_BAD)
	python3 tests/cases/histogram_forward_open.py $(FINAL_NETLIST) $(SCAN_OUT_TRACE_BAD)/slot_sync.v $(SCAN_OUT_TRACE_LANE)
	$(call scan_out_tails,$(SCAN_OUT_TRACE_BAD)/slot_sync.v,$(SCAN_OUT_TRACE_BAD))
	$(call simulate_bad,$(SCAN_OUT_TRACE_BAD)/run.log,TRACE FAULT histogram $(SCAN_OUT_TRACE_LANE),$(subst --top scan_out_tb,tests/scan_out_trace_tb.sv --top scan_out_trace_tb,$(call scan_out_run,$(SCAN_OUT_TRACE_BAD)/slot_sync.v,$(SCAN_OUT_TRACE_BAD))))
	@grep "^TRACE FAULT" $(SCAN_OUT_TRACE_BAD)/run.log
	@echo "SCAN OUT TRACE BAD CASE FAILED AS IT MUST"
