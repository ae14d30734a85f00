include tools/verify.mk

# VERIFICATION
VERIFY_DIR = $(BUILD)/verify
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_DIR)/verilog/$(RING_MACRO).v \
             $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAM_DIR)/verilog/$(HISTOGRAM_MACRO).v
export DESIGN_CLOCKS := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))'))

# The last database of the layout flow, written as Verilog with and without the scan outputs.
FINAL_DB ?= $(FLOW_DIR)/final.odb
FINAL_NETLIST = $(VERIFY_DIR)/final/slot_sync.v
FINAL_FUNCTIONAL = $(VERIFY_DIR)/final/slot_sync_functional.v
SCAN_HOLD = scan_en=0 scan_mode=0
SCAN_OUTPUTS = scan_out
CLOCK_SWITCH_SEEDS = 1 2 3

.PHONY: verify verify_bad_cases equivalence equivalence_synth equivalence_final equivalence_bad \
        xprop xprop_rtl xprop_synth xprop_final xprop_bad clock_switch clock_switch_rtl clock_switch_synth clock_switch_final \
        clock_switch_bad scan_shift scan_shift_bad rate_change rate_change_rtl rate_change_netlist rate_change_final \
        rate_change_timed rate_change_bad dropout_gates dropout_gates_bad reset_release_bad

verify: equivalence xprop clock_switch scan_shift rate_change dropout_gates scan_out_quiet scan_out_trace mapper_proof ring_read \
        detector_wait core_ticks core_ticks_cases bench_grade random_starts access_reset rate_rewrite tdc_restart \
        extrinsic_reuse dropout_slow_reader loop_rate ring_restart
verify_bad_cases: equivalence_bad xprop_bad clock_switch_bad scan_shift_bad rate_change_bad dropout_gates_bad reset_release_bad \
                  scan_out_quiet_bad scan_out_trace_bad mapper_proof_bad mapper_read_bad throughput_bad ring_read_bad \
                  detector_wait_bad core_ticks_bad core_ticks_cases_bad bench_grade_bad random_starts_bad bench_bad \
                  access_reset_bad rate_rewrite_bad tdc_restart_bad extrinsic_reuse_bad dropout_slow_reader_bad loop_rate_bad ring_restart_bad

$(FINAL_NETLIST): $(FINAL_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(FINAL_DB) NETLIST_SCAN=$@ NETLIST_FUNCTIONAL=$(FINAL_FUNCTIONAL) \
	  $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# EQUIVALENCE
equivalence: equivalence_synth equivalence_final

equivalence_synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE) $(VERIFY_DIR)/equivalence/synth $(SYNTH_NETLIST)

equivalence_final: $(FINAL_NETLIST)
	$(EQUIVALENCE) $(VERIFY_DIR)/equivalence/final $(FINAL_FUNCTIONAL) "$(SCAN_HOLD)" "$(SCAN_OUTPUTS)"

# Each bad case must fail, or its check has gone blind.
equivalence_bad: $(SYNTH_NETLIST)
	@mkdir -p $(VERIFY_DIR)/bad
	python3 tests/cases/swap_gate.py $(SYNTH_NETLIST) $(VERIFY_DIR)/bad/swap_gate.v u_ahb_slave.hresp
	$(EQUIVALENCE) $(VERIFY_DIR)/equivalence/bad_swap_gate $(VERIFY_DIR)/bad/swap_gate.v; \
	  test $$? -eq 1 || { echo "the equivalence check did not find the swapped gate"; exit 1; }

# SIMULATION
# $(call simulate,LOG,LINE,ARGUMENTS[,COMMAND]) passes on exit 0 with LINE in the log; simulate_bad
# wants the opposite. COMMAND replaces the zero-delay simulator, for a timed netlist.
define simulate
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); $(or $(4),$(SIMULATE)) $(3) > $(1) 2>&1; status=$$?; \
	  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "$(2)" $(1); then tail -n 30 $(1); exit 1; fi

endef

define simulate_bad
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); $(SIMULATE) $(3) > $(1) 2>&1; status=$$?; \
	  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ] || ! grep -q "$(2)" $(1); then echo "the check passed its bad case"; exit 1; fi

endef

RTL_SIMULATION = $(SIMULATE_PARAMETER) HYPOTHESES=$(HYPOTHESES) $(KIT_MODELS) $(DESIGN_FILES)
NETLIST_SIMULATION = +define+NETLIST $(KIT_MODELS)

# FOUR-STATE CONTROL OUTPUTS
xprop: xprop_rtl xprop_synth xprop_final

xprop_rtl:
	$(call simulate,$(VERIFY_DIR)/xprop/rtl.log,XPROP PASS,$(RTL_SIMULATION) tests/xprop_tb.sv --top xprop_tb)

xprop_synth: $(SYNTH_NETLIST)
	$(call simulate,$(VERIFY_DIR)/xprop/synth.log,XPROP PASS,$(NETLIST_SIMULATION) $(SYNTH_NETLIST) tests/xprop_tb.sv --top xprop_tb)

xprop_final: $(FINAL_NETLIST)
	$(call simulate,$(VERIFY_DIR)/xprop/final.log,XPROP PASS,$(NETLIST_SIMULATION) $(FINAL_NETLIST) tests/xprop_tb.sv --top xprop_tb)

xprop_bad:
	@mkdir -p $(VERIFY_DIR)/bad
	sed -f tests/cases/unreset_ready.sed rtl/ahb_slave.sv > $(VERIFY_DIR)/bad/ahb_slave.sv
	@! cmp -s rtl/ahb_slave.sv $(VERIFY_DIR)/bad/ahb_slave.sv || { echo "tests/cases/unreset_ready.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(VERIFY_DIR)/xprop/bad_unreset_ready.log,XPROP FAIL,$(subst rtl/ahb_slave.sv,$(VERIFY_DIR)/bad/ahb_slave.sv,$(RTL_SIMULATION)) tests/xprop_tb.sv --top xprop_tb)
	@grep -q "hreadyout=x" $(VERIFY_DIR)/xprop/bad_unreset_ready.log || { echo "hreadyout was not seen unknown"; exit 1; }

# CLOCK SWITCH
clock_switch: clock_switch_rtl clock_switch_synth clock_switch_final

clock_switch_rtl:
	$(foreach seed,$(CLOCK_SWITCH_SEEDS),$(call simulate,$(VERIFY_DIR)/clock_switch/rtl_$(seed).log,CLOCK SWITCH PASS,$(RTL_SIMULATION) tests/clock_switch_tb.sv --top clock_switch_tb +seed=$(seed)))

clock_switch_synth: $(SYNTH_NETLIST)
	$(foreach seed,$(CLOCK_SWITCH_SEEDS),$(call simulate,$(VERIFY_DIR)/clock_switch/synth_$(seed).log,CLOCK SWITCH PASS,$(NETLIST_SIMULATION) $(SYNTH_NETLIST) tests/clock_switch_tb.sv --top clock_switch_tb +seed=$(seed)))

clock_switch_final: $(FINAL_NETLIST)
	$(foreach seed,$(CLOCK_SWITCH_SEEDS),$(call simulate,$(VERIFY_DIR)/clock_switch/final_$(seed).log,CLOCK SWITCH PASS,$(NETLIST_SIMULATION) $(FINAL_NETLIST) tests/clock_switch_tb.sv --top clock_switch_tb +seed=$(seed)))

clock_switch_bad:
	$(call simulate_bad,$(VERIFY_DIR)/clock_switch/bad_runt.log,CLOCK SWITCH FAIL,$(subst rtl/clock_switch.sv,tests/cases/clock_switch_runt.sv,$(RTL_SIMULATION)) tests/clock_switch_tb.sv --top clock_switch_tb +seed=1)
	@grep -q "pulse of" $(VERIFY_DIR)/clock_switch/bad_runt.log || { echo "no runt reported for the bad switch"; exit 1; }
	@grep -q "core clock stopped" $(VERIFY_DIR)/clock_switch/bad_runt.log || { echo "no short stop reported for the bad switch"; exit 1; }

# RATE CHANGE UNDER TRAFFIC
# The bench's rate_switch run, high to low to high with every lane offered an event in every tdc_clk
# cycle, watched at the switch output and the core clock, with the events counted into and out of each
# lane. The final netlist runs once without delays and once with the SDF of each corner. Every run is
# made at release 1.0's clk_hi and at the 125 MHz grade's, each against its own shortest stop.
RATE_CHANGE_DIR = $(VERIFY_DIR)/rate_change
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
RATE_CHANGE_SEEDS = 1 2 3
rate_change_run = $(BENCH_FILES) tests/rate_change_tb.sv --top rate_change_tb +test=rate_switch +seed=$(1)

# clk_hi period and shortest core clock stop by grade
RATE_CHANGE_GRADES = 111 125
RATE_CHANGE_PERIOD_111 = 9.009
RATE_CHANGE_STOP_111 = 26.0
RATE_CHANGE_PERIOD_125 = 8.0
RATE_CHANGE_STOP_125 = 24.5
rate_change_clock = +period_ns=$(RATE_CHANGE_PERIOD_$(1)) +stop_min_ns=$(RATE_CHANGE_STOP_$(1))

RATE_CHANGE_SCOPE = rate_change_tb.bench.dut
SDF_DIR = $(VERIFY_DIR)/sdf
SDF_CORNERS = slow fast
SDF_THREADS = 3
SDF_LIBS_slow = $(SLOW_LIBS)
SDF_LIBS_fast = $(FAST_LIBS)

# Each corner takes the views' extraction of the final layout at its interconnect corner. A sign-off
# run's extraction can be left from an earlier layout in the same build, and once gave the slow SDF
# another layout's wires.
SDF_SPEF_slow = $(VIEWS_DIR)/slot_sync_max.spef
SDF_SPEF_fast = $(VIEWS_DIR)/slot_sync_min.spef

# The bench releases its resets within the first 200 ns, so timing checks count from 1 us on.
TIMING_CHECKS_FROM_PS = 1000000

rate_change: rate_change_rtl rate_change_netlist
rate_change_netlist: rate_change_final rate_change_timed

# Each seed shifts the clocks' phases. The timed runs and the bad cases take the first seed.
rate_change_logs = $(foreach grade,$(RATE_CHANGE_GRADES),$(foreach seed,$(RATE_CHANGE_SEEDS),$(RATE_CHANGE_DIR)/$(1)_$(grade)_$(seed).log))

rate_change_rtl:
	$(foreach grade,$(RATE_CHANGE_GRADES),$(foreach seed,$(RATE_CHANGE_SEEDS),$(call simulate,$(RATE_CHANGE_DIR)/rtl_$(grade)_$(seed).log,RATE CHANGE PASS,$(KIT_MODELS) $(DESIGN_FILES) $(call rate_change_run,$(seed)) $(call rate_change_clock,$(grade)))))
	@grep -H "^RATE CHANGE \(stops\|PASS\)" $(call rate_change_logs,rtl)

rate_change_final: $(FINAL_NETLIST)
	$(foreach grade,$(RATE_CHANGE_GRADES),$(foreach seed,$(RATE_CHANGE_SEEDS),$(call simulate,$(RATE_CHANGE_DIR)/final_$(grade)_$(seed).log,RATE CHANGE PASS,$(NETLIST_SIMULATION) $(FINAL_NETLIST) $(call rate_change_run,$(seed)) $(call rate_change_clock,$(grade)))))
	@grep -H "^RATE CHANGE \(stops\|PASS\)" $(call rate_change_logs,final)

# A corner's SDF is rewritten when the parasitics that it takes change.
.SECONDEXPANSION:
$(SDF_DIR)/%.sdf: $(FINAL_DB) $$(SDF_SPEF_$$*) scripts/write_sdf.tcl $(SIMULATION_TOOL_FILES)
	@mkdir -p $(@D)
	@echo "SDF $*: parasitics from $(SDF_SPEF_$*)"
	SDF_THREADS=$(SDF_THREADS) SDF_LIBS="$(SDF_LIBS_$*)" SDF_DB=$(FINAL_DB) SDF_SPEF=$(SDF_SPEF_$*) \
	  SDF_OPTIONS='$(SDF_OPTIONS)' SDF_FILE=$@.part $(LAYOUT) scripts/write_sdf.tcl > $(SDF_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(SDF_DIR)/$*.log; rm -f $@.part; exit 1; }
	@grep -i "unannotated" $(SDF_DIR)/$*.log
	@mv $@.part $@

# The timed runs change the inputs 4.0 ns after each clock edge, later than the slowest port register's
# clock (3.6 ns at the slow corner) and within every port budget at both corners.
PORT_DELAY_NS = 4.0

# $(call timed_arguments,GRADE,CORNER)
timed_arguments = +define+PORT_DELAY_NS=$(PORT_DELAY_NS) $(NETLIST_SIMULATION) $(FINAL_NETLIST) \
  $(call rate_change_run,$(firstword $(RATE_CHANGE_SEEDS))) $(call rate_change_clock,$(1)) \
  $(call sdf_annotation,$(2),$(RATE_CHANGE_SCOPE),$(SDF_DIR)/$(2).sdf) \
  $(call timing_check_report,$(RATE_CHANGE_DIR)/timing_checks_$(1)_$(2).txt)

define timed_summary
	@grep "^RATE CHANGE" $(RATE_CHANGE_DIR)/timed_$(1)_$(2).log | sed "s/^/$(1) $(2) /"
	$(call timing_check_summary,$(RATE_CHANGE_DIR)/timing_checks_$(1)_$(2).txt,$(TIMING_CHECKS_FROM_PS))
endef

rate_change_timed: $(FINAL_NETLIST) $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner).sdf)
	$(foreach grade,$(RATE_CHANGE_GRADES),$(foreach corner,$(SDF_CORNERS),$(call simulate,$(RATE_CHANGE_DIR)/timed_$(grade)_$(corner).log,RATE CHANGE PASS,$(call timed_arguments,$(grade),$(corner)),$(SIMULATE_TIMED))))
	$(foreach grade,$(RATE_CHANGE_GRADES),$(foreach corner,$(SDF_CORNERS),$(call timed_summary,$(grade),$(corner))))

# Each bad case must fail: the switch that cuts its clock at any phase, ingress FIFOs that take an
# event when full, and a 5.0 ns clk_hi held to the 125 MHz grade's shortest stop. Half a clk_lo period
# and one and a half clk_hi periods then come to 20.0 ns, and the bench takes the first +period_ns that
# it is given.
rate_change_bad:
	$(call simulate_bad,$(RATE_CHANGE_DIR)/bad_runt.log,RATE CHANGE FAIL,$(KIT_MODELS) $(subst rtl/clock_switch.sv,tests/cases/clock_switch_runt.sv,$(DESIGN_FILES)) $(call rate_change_run,1))
	@grep -q "RATE CHANGE ERROR .* pulse of" $(RATE_CHANGE_DIR)/bad_runt.log || { echo "no runt reported for the bad switch"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/bad
	sed -f tests/cases/fifo_overrun.sed rtl/event_fifo.sv > $(VERIFY_DIR)/bad/event_fifo.sv
	@! cmp -s rtl/event_fifo.sv $(VERIFY_DIR)/bad/event_fifo.sv || { echo "tests/cases/fifo_overrun.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(RATE_CHANGE_DIR)/bad_fifo_overrun.log,RATE CHANGE FAIL,$(KIT_MODELS) $(subst rtl/event_fifo.sv,$(VERIFY_DIR)/bad/event_fifo.sv,$(DESIGN_FILES)) $(call rate_change_run,1))
	@grep -q "RATE CHANGE ERROR lane [0-3]: .* lost" $(RATE_CHANGE_DIR)/bad_fifo_overrun.log || { echo "no lost event reported for the bad FIFO"; exit 1; }
	$(call simulate_bad,$(RATE_CHANGE_DIR)/bad_short_stop.log,RATE CHANGE FAIL,$(KIT_MODELS) $(DESIGN_FILES) $(call rate_change_run,1) +period_ns=5.0 $(call rate_change_clock,125))
	@grep -q "RATE CHANGE ERROR core clock stopped .* outside 24.5" $(RATE_CHANGE_DIR)/bad_short_stop.log || { echo "no stop under 24.5 ns was seen at the core clock with clk_hi at 5.0 ns"; exit 1; }
	@echo "RATE CHANGE BAD CASES FAILED AS THEY MUST"

# SCAN SHIFT
SCAN_DIR = $(VERIFY_DIR)/scan

scan_shift: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --report $(SCAN_DIR)/chains.txt \
	  --include $(SCAN_DIR)/scan_chains.svh
	$(call simulate,$(SCAN_DIR)/shift.log,SCAN SHIFT PASS,+incdir+$(SCAN_DIR) $(KIT_MODELS) $(FINAL_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb)

scan_shift_bad: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_DIR)/bad_enable $(SCAN_DIR)/bad_chain
	NETLIST_DB=$(FINAL_DB) NETLIST_SCAN=$(SCAN_DIR)/bad_enable/slot_sync.v SCAN_FAULT=enable \
	  $(LAYOUT) tests/cases/scan_fault.tcl > $(SCAN_DIR)/bad_enable/patch.log 2>&1
	python3 scripts/scan_chains.py $(SCAN_DIR)/bad_enable/slot_sync.v --chains $(SCAN_CHAINS) \
	  --report $(SCAN_DIR)/bad_enable/chains.txt --include $(SCAN_DIR)/bad_enable/scan_chains.svh > /dev/null
	$(call simulate_bad,$(SCAN_DIR)/bad_enable/shift.log,SCAN SHIFT FAIL,+incdir+$(SCAN_DIR)/bad_enable $(KIT_MODELS) $(SCAN_DIR)/bad_enable/slot_sync.v tests/scan_shift_tb.sv --top scan_shift_tb)
	@grep -q "chain 5 FAIL: [1-9][0-9]* mismatches" $(SCAN_DIR)/bad_enable/shift.log || { echo "the shift passed chain 5 with an open scan enable"; exit 1; }
	NETLIST_DB=$(FINAL_DB) NETLIST_SCAN=$(SCAN_DIR)/bad_chain/slot_sync.v SCAN_FAULT=chain \
	  $(LAYOUT) tests/cases/scan_fault.tcl > $(SCAN_DIR)/bad_chain/patch.log 2>&1
	! python3 scripts/scan_chains.py $(SCAN_DIR)/bad_chain/slot_sync.v --chains $(SCAN_CHAINS) \
	  --report $(SCAN_DIR)/bad_chain/chains.txt --include $(SCAN_DIR)/bad_chain/scan_chains.svh

# DROPOUT GATES AND RESET RELEASE
# The bench runs in the simulator with a probe on the output of every root clock gate. Each gate case
# below holds one gate open in a dropout, which must then run in an idle window: the ingress and
# histogram gates with their test enables inverted, the ingress write gate with one lane's quiet flag
# stuck low, and the decoder gate with its enable stuck high. None of these changes an output of the
# block, so only a probe on the gate can see them. The reset case leaves the first stage of the
# decoder side's reset synchronizer unreset, which lets the extrinsic port take a word one edge before
# its lower bound.
BENCH_SIMULATION = $(KIT_MODELS) $(DESIGN_FILES) model/slot_sync_model.sv tb/slot_sync_tb.sv
DROPOUT_RUN = +test=dropout,dropout_power +seed=1
RESET_RUN = +test=resets_domains +seed=1
BAD_DIR = $(VERIFY_DIR)/bad
# case, RTL file that it edits, gate whose edge must be seen
GATE_CASES = inverted_test_enable:slot_sync:u_gate_ingress \
             inverted_histogram_test_enable:slot_sync:u_gate_histogram \
             write_quiet_stuck:ingress_gate_control:u_gate_ingress_write \
             decoder_gate_stuck:decoder_gate_control:u_gate_decoder \
             decoder_gate_reset_inverted:decoder_gate_control:u_gate_decoder

dropout_gates:
	$(call simulate,$(VERIFY_DIR)/dropout_gates/rtl.log,BENCH PASS,$(BENCH_SIMULATION) tests/dropout_gates_tb.sv --top dropout_gates_tb $(DROPOUT_RUN))

# $(call gate_case,CASE,MODULE,GATE)
define gate_case
	@mkdir -p $(BAD_DIR)/$(1)
	sed -f tests/cases/$(1).sed rtl/$(2).sv > $(BAD_DIR)/$(1)/$(2).sv
	@! cmp -s rtl/$(2).sv $(BAD_DIR)/$(1)/$(2).sv || { echo "tests/cases/$(1).sed changed nothing"; exit 1; }
	$(call simulate_bad,$(VERIFY_DIR)/dropout_gates/bad_$(1).log,BENCH FAIL,$(subst rtl/$(2).sv,$(BAD_DIR)/$(1)/$(2).sv,$(BENCH_SIMULATION)) tests/dropout_gates_tb.sv --top dropout_gates_tb $(DROPOUT_RUN))
	@grep -q "$(3): clock edge in idle window" $(VERIFY_DIR)/dropout_gates/bad_$(1).log || { echo "no edge of $(3) was seen in an idle window with tests/cases/$(1).sed"; exit 1; }

endef

dropout_gates_bad:
	$(foreach case,$(GATE_CASES),$(call gate_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case)))))

reset_release_bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/unreset_first_stage.sed rtl/reset_sync.sv > $(BAD_DIR)/reset_sync_unreset_first.sv
	sed -f tests/cases/unreset_dec_sync.sed rtl/slot_sync.sv > $(BAD_DIR)/slot_sync_dec_sync.sv
	@grep -q "reset_sync_unreset_first u_dec_reset_sync" $(BAD_DIR)/slot_sync_dec_sync.sv || { echo "tests/cases/unreset_dec_sync.sed changed nothing"; exit 1; }
	@! grep -q "first_stage <= 1'b0" $(BAD_DIR)/reset_sync_unreset_first.sv || { echo "tests/cases/unreset_first_stage.sed left the reset in"; exit 1; }
	$(call simulate_bad,$(VERIFY_DIR)/reset_release/bad_dec_sync.log,BENCH FAIL,$(subst rtl/slot_sync.sv,$(BAD_DIR)/slot_sync_dec_sync.sv $(BAD_DIR)/reset_sync_unreset_first.sv,$(BENCH_SIMULATION)) --top slot_sync_tb $(RESET_RUN))
	@grep -q "extrinsic port after dec_rst_n: transfer at edge" $(VERIFY_DIR)/reset_release/bad_dec_sync.log || { echo "the early release of the extrinsic port was not seen"; exit 1; }

include tests/scan_out.mk
include tests/mapper_proof.mk
include tests/throughput.mk
include tests/ring_read.mk
include tests/detector_wait.mk
include tests/core_ticks.mk
include tests/bench_grade.mk
include tests/random_starts.mk
include tests/bench_bad.mk
include tests/request_survey.mk

# ONE TESTBENCH RUN
# make bench_test TEST=NAME [SEED=N] [PERIOD_NS=8] runs one test of the testbench on the RTL.
TEST ?= workload
SEED ?= 1
PERIOD_NS ?=
BENCH_TEST_LOG = $(VERIFY_DIR)/bench_test/$(subst $(comma),_,$(TEST))_$(SEED)$(if $(PERIOD_NS),_$(PERIOD_NS)).log
comma := ,

.PHONY: bench_test
bench_test:
	$(call simulate,$(BENCH_TEST_LOG),BENCH PASS,$(BENCH_SIMULATION) --top slot_sync_tb +test=$(TEST) +seed=$(SEED) $(if $(PERIOD_NS),+period_ns=$(PERIOD_NS)))
	@grep -H "^FIGURE\|^BENCH" $(BENCH_TEST_LOG)
include tests/rate_rewrite.mk
include tests/dropout_slow_reader.mk
include tests/access_reset.mk
include tests/extrinsic_reuse.mk
include tests/tdc_restart.mk
include tests/loop_rate.mk
include tests/ring_restart.mk
