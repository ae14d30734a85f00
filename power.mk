include tools/power.mk

POWER_DIR = $(BUILD)/power
POWER_THREADS = 4

.PHONY: power_ratio power_ratio_125 power_ratio_bad check_top_metal check_top_metal_bad power_sources

# IDLE TO FULL-LOAD POWER
# Standard-cell power of the final netlist at the typical corner, with its parasitics, in high-rate mode,
# at 111 MHz. make power_ratio_125 takes the 125 MHz grade, in its own folder.
POWER_SDC = constraints/high_rate.sdc
POWER_PERIOD = 9.009
POWER_SCOPE = power_tb/bench/dut
POWER_GATES = u_gate_*
POWER_LIMIT_PCT = 15
POWER_MIN_ANNOTATED_PCT = 95
POWER_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')

# Each window is a test of the testbench, then its start and end in ns. Full load is taken while the
# symbol stream and the extrinsic return both run beside full ingress. Idle is taken inside the first
# dropout, with the photons and the extrinsic return held off from 200 ns before it (a lost link). Its
# start and end count from the STATUS read that shows the dropout in effect, after the EXT_DROPPED read
# that ends 220 ns later and before the histogram reads that open a gate again from 1,240 ns, at both
# grades.
POWER_WINDOW_workload = workload 85000 89000
POWER_WINDOW_idle = dropout 300 1100

$(POWER_DIR)/%/activity.vcd: $(FLOW_DIR)/final.odb tests/power_tb.sv $(DESIGN) $(wildcard tb/*.sv model/*.sv) \
                             power.mk $(POWER_TOOL_FILES)
	@test -n "$(POWER_WINDOW_$*)" || { echo "no power window named $*"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@ $@.part
	@start=$$(date +%s); $(POWER_SIMULATE) $(KIT_MODELS) $(FINAL_DIR)/$(DESIGN_TOP).v \
	  $(POWER_BENCH_FILES) tests/power_tb.sv --top power_tb +test=$(word 1,$(POWER_WINDOW_$*)) +seed=1 +period_ns=$(POWER_PERIOD) \
	  +power_window=$* +power_from_ns=$(word 2,$(POWER_WINDOW_$*)) +power_to_ns=$(word 3,$(POWER_WINDOW_$*)) \
	  +power_dump=$@.part > $(@D)/simulation.log 2>&1; status=$$?; \
	  echo "$(@D)/simulation.log: exit $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "POWER WINDOW PASS" $(@D)/simulation.log; then \
	    tail -n 20 $(@D)/simulation.log; rm -f $@.part; exit 1; fi
	@grep "^POWER WINDOW $*" $(@D)/simulation.log
	@mv $@.part $@

# $(call power_report,FOLDER,DUMP,SCOPE) writes the activity annotation, the power groups, the branch
# gates' clock activity, the clock branch of every register and tree cell, and each cell's power of one
# dump into FOLDER.
define power_report
	@mkdir -p $(1)
	@rm -f $(1)/annotation.txt $(1)/power.json $(1)/gates.txt $(1)/branches.txt $(1)/instances.json
	@start=$$(date +%s); CLK_HI_PERIOD=$(POWER_PERIOD) POWER_THREADS=$(POWER_THREADS) POWER_SDC=$(POWER_SDC) POWER_SCOPE=$(3) \
	  POWER_GATES='$(POWER_GATES)' POWER_VCD=$(2) POWER_REPORTS=$(1) \
	  $(POWER_REPORT) scripts/power_ratio.tcl > $(1)/report.log 2>&1; status=$$?; \
	  echo "$(1)/report.log: exit $$status, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(1)/report.log; exit 1; fi

endef

POWER_JUDGE = python3 scripts/power_ratio.py --limit-pct $(POWER_LIMIT_PCT) --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT)

power_ratio: $(POWER_DIR)/workload/activity.vcd $(POWER_DIR)/idle/activity.vcd
	$(call power_report,$(POWER_DIR)/workload,$(POWER_DIR)/workload/activity.vcd,$(POWER_SCOPE))
	$(call power_report,$(POWER_DIR)/idle,$(POWER_DIR)/idle/activity.vcd,$(POWER_SCOPE))
	$(POWER_JUDGE) --workload $(POWER_DIR)/workload --idle $(POWER_DIR)/idle --report $(POWER_DIR)/power_ratio.txt

power_ratio_125:
	$(MAKE) --no-print-directory power_ratio POWER_PERIOD=8.0 POWER_DIR=$(BUILD)/power_125

# Each bad case must fail, or the ratio has gone blind: the full-load activity given as idle, the
# idle dump read under a scope that names none of the block's nets, and a full-load report that lost the
# cells of one branch.
power_ratio_bad: $(POWER_DIR)/workload/activity.vcd $(POWER_DIR)/idle/activity.vcd
	$(call power_report,$(POWER_DIR)/workload,$(POWER_DIR)/workload/activity.vcd,$(POWER_SCOPE))
	$(call power_report,$(POWER_DIR)/idle,$(POWER_DIR)/idle/activity.vcd,$(POWER_SCOPE))
	$(call power_report,$(POWER_DIR)/bad_load_as_idle,$(POWER_DIR)/workload/activity.vcd,$(POWER_SCOPE))
	@if $(POWER_JUDGE) --workload $(POWER_DIR)/workload --idle $(POWER_DIR)/bad_load_as_idle \
	    > $(POWER_DIR)/bad_load_as_idle/ratio.txt; then \
	  echo "the ratio passed the full-load activity as idle"; exit 1; fi
	@grep -q "^FAIL idle: .* switched its clock" $(POWER_DIR)/bad_load_as_idle/ratio.txt || \
	  { echo "the open branch gates were not found"; exit 1; }
	@grep -q "^FAIL the idle power is 100.0% of full load" $(POWER_DIR)/bad_load_as_idle/ratio.txt || \
	  { echo "the ratio of the full load to itself was not failed"; exit 1; }
	$(call power_report,$(POWER_DIR)/bad_scope,$(POWER_DIR)/idle/activity.vcd,$(patsubst %/,%,$(dir $(POWER_SCOPE))))
	@if $(POWER_JUDGE) --workload $(POWER_DIR)/workload --idle $(POWER_DIR)/bad_scope \
	    > $(POWER_DIR)/bad_scope/ratio.txt; then \
	  echo "the ratio passed a dump that annotated no pin"; exit 1; fi
	@grep -q "^FAIL idle: the dump annotates 0.0% of the pins" $(POWER_DIR)/bad_scope/ratio.txt || \
	  { echo "the unannotated pins were not found"; exit 1; }
	@rm -rf $(POWER_DIR)/bad_branch && cp -r $(POWER_DIR)/workload $(POWER_DIR)/bad_branch
	python3 tests/cases/drop_branch.py $(POWER_DIR)/bad_branch u_gate_ring
	@if $(POWER_JUDGE) --workload $(POWER_DIR)/bad_branch --idle $(POWER_DIR)/idle \
	    > $(POWER_DIR)/bad_branch/ratio.txt; then \
	  echo "the ratio passed a report that lost a branch"; exit 1; fi
	@grep -q "^FAIL workload: the cells' own power adds up to" $(POWER_DIR)/bad_branch/ratio.txt || \
	  { echo "the missing cells were not found"; exit 1; }
	@grep -q "^FAIL the two windows traced different clock branches" $(POWER_DIR)/bad_branch/ratio.txt || \
	  { echo "the missing branch was not found"; exit 1; }
	@echo "POWER RATIO BAD CASES FAILED AS THEY MUST"

# TOPMETAL2
# TopMetal2 belongs to the chip, so the merged layout must draw nothing on it.
TOP_METAL_CHECK = $(KLAYOUT_PYTHON) scripts/check_top_metal.py --layer TopMetal2

check_top_metal: $(FINAL_DIR)/$(DESIGN_TOP).gds
	$(TOP_METAL_CHECK) $(FINAL_DIR)/$(DESIGN_TOP).gds

check_top_metal_bad:
	@mkdir -p $(POWER_DIR)
	@if $(TOP_METAL_CHECK) --write-sample $(POWER_DIR)/top_metal_sample.gds > $(POWER_DIR)/top_metal_sample.txt; then \
	  cat $(POWER_DIR)/top_metal_sample.txt; echo "the check passed a layout with a TopMetal2 shape"; exit 1; fi
	@grep -q "TopMetal2 shapes: 1$$" $(POWER_DIR)/top_metal_sample.txt || \
	  { cat $(POWER_DIR)/top_metal_sample.txt; echo "the sample's shape was not counted"; exit 1; }
	@echo "TOP METAL BAD CASE FAILED AS IT MUST"

# SUPPLY FEED POINTS
# The chip is assumed to run horizontal TopMetal2 straps, 10 um wide, VDD and VSS taking turns 75 um
# apart. Each crossing with one of the block's TopMetal1 straps of the same net is a feed point.
POWER_SOURCES = signoff/power_sources.toml
CHIP_STRAP_PITCH = 150
CHIP_STRAP_WIDTH = 10
CHIP_STRAP_FIRST = 75

power_sources: $(FLOW_DIR)/final.odb
	python3 scripts/power_sources.py --def $(FINAL_DIR)/$(DESIGN_TOP).def --layer TopMetal1 --chip-layer TopMetal2 \
	  --nets VDD VSS --pitch $(CHIP_STRAP_PITCH) --width $(CHIP_STRAP_WIDTH) --first $(CHIP_STRAP_FIRST) \
	  --out $(POWER_SOURCES)
