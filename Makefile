include flow/settings.mk
include tools/tools.mk

BUILD ?= build
HYPOTHESES ?= 5
DESIGN ?= design.json
SDC ?= constraints/high_rate.sdc

export DESIGN_TOP := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])'))
export DESIGN_FILES := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
export SYNTH_PARAMETERS = HYPOTHESES=$(HYPOTHESES)
export SYNTH_SDC = $(SDC)
export SYNTH_DIR = $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/slot_sync.v
export SYNTH_STAGES = $(SYNTH_DIR)/stages
export SYNTH_REPORTS = $(SYNTH_DIR)/reports
export FLOW_DIR = $(BUILD)/flow
export SDC_FILE = $(SDC)
export FINAL_DIR = $(FLOW_DIR)/final
SDC_INPUTS = $(sort $(SDC) $(wildcard constraints/*.sdc constraints/*.tcl))

STAMPS = $(BUILD)/stamps
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: synth floorplan place timing cts route final gds picture layout clock_report check_floorplan check_final own_checks ci ci_layout check_route check_route_bad check_net_parasitics check_net_parasitics_bad signoff release clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
timing: $(FLOW_DIR)/timing.done
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FINAL_DIR)/slot_sync.gds
picture: $(FLOW_DIR)/final.png
layout: gds picture

# The bad case must fail, or the check has gone blind.
check_floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.mk --def $(FLOW_DIR)/place.def --chains
	@if python3 scripts/check_floorplan.py --settings flow/settings.mk --def tests/cases/bad_floorplan.def > $(FLOW_DIR)/reports/bad_floorplan.txt; then \
	  echo "the floorplan check passed tests/cases/bad_floorplan.def"; exit 1; fi
	@for fault in removed bunched; do \
	  python3 tests/cases/spare_faults.py $$fault $(FLOW_DIR)/place.def $(FLOW_DIR)/reports/spares_$$fault.def || exit 1; \
	  if python3 scripts/check_floorplan.py --settings flow/settings.mk --def $(FLOW_DIR)/reports/spares_$$fault.def \
	      > $(FLOW_DIR)/reports/spares_$$fault.txt; then echo "the floorplan check passed the spares $$fault"; exit 1; fi; \
	done
	@grep "^FAIL spare cells: 0 spares" $(FLOW_DIR)/reports/spares_removed.txt \
	  || { echo "the removed spares failed for another fault"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/reports/spares_bunched.txt | grep -v "^FAIL spare spread" | grep . \
	  && { echo "the bunched spares failed for another fault"; exit 1; } || grep "^FAIL spare spread" $(FLOW_DIR)/reports/spares_bunched.txt

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so a stage reruns on new content and
# never on a new date alone. Each make writes its own temporary file, so that two makes side by side
# can check the same stamp.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(DESIGN) $(DESIGN_FILES) $(SDC_INPUTS) $(SYNTHESIS_TOOL_FILES) flow/settings.mk,HYPOTHESES=$(HYPOTHESES))

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_INPUTS) flow/floorplan.tcl flow/settings.mk tools/tools.mk)

$(STAMPS)/macros.sum: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan.sum flow/macros.tcl)

$(STAMPS)/pins.sum: $(FLOW_DIR)/macros.odb FORCE
	$(call stamp,$(STAMPS)/macros.sum flow/pins.tcl)

$(STAMPS)/scan.sum: $(FLOW_DIR)/pins.odb FORCE
	$(call stamp,$(STAMPS)/pins.sum flow/scan.tcl)

$(STAMPS)/pdn.sum: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$(STAMPS)/scan.sum flow/pdn.tcl)

$(STAMPS)/place.sum: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(STAMPS)/pdn.sum flow/place.tcl flow/spares.tcl)

$(STAMPS)/timing.sum: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(STAMPS)/place.sum flow/timing.tcl)

$(STAMPS)/cts.sum: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(STAMPS)/place.sum flow/cts.tcl flow/scenes.tcl)

$(STAMPS)/route.sum: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(STAMPS)/cts.sum flow/route.tcl flow/scenes.tcl)

$(STAMPS)/final.sum: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(STAMPS)/route.sum flow/final.tcl flow/scenes.tcl)

$(STAMPS)/gds.sum: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(STAMPS)/final.sum flow/gds.py)

$(STAMPS)/picture.sum: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(STAMPS)/final.sum flow/picture.tcl)

# SYNTHESIS
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@test -n "$(DESIGN_FILES)" || { echo "no design files: $(DESIGN) is missing"; exit 1; }
	@rm -rf $(SYNTH_STAGES) && mkdir -p $(SYNTH_STAGES) $(SYNTH_REPORTS)
	@echo "synthesis, HYPOTHESES=$(HYPOTHESES)"
	@start=$$(date +%s); $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(SYNTH_DIR)/synth.log; exit $$status; fi
	@cat $(SYNTH_REPORTS)/results.rpt

# LAYOUT
define run_layout
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "layout stage $(1)"
	@start=$$(date +%s); $(LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

$(FLOW_DIR)/%.odb: $(STAMPS)/%.sum
	$(call run_layout,$*)

$(FINAL_DIR)/slot_sync.gds: $(STAMPS)/gds.sum
	@echo "layout stage gds"
	@start=$$(date +%s); $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/gds.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(FLOW_DIR)/logs/gds.log; exit $$status; fi

$(FLOW_DIR)/final.png: $(STAMPS)/picture.sum
	@echo "layout stage picture"
	@$(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/picture.log; exit 1; }

$(FLOW_DIR)/timing.done: $(STAMPS)/timing.sum
	$(call run_layout,timing)
	@cat $(FLOW_DIR)/reports/timing.txt
	@touch $@

# TREE TRIALS
# The tree stage alone on the final placement, with another SRAM lead or other tree options, reported
# from placement estimates in build/flow/trials/TRIAL.txt. Nothing is written back to the layout.
# TRIAL_READ_SKEW puts those delay cells before the ring read registers, and TRIAL_SRAM_LEVELS moves
# each ring SRAM's clock up that many tree stages. TRIAL_DB keeps the trial tree for make clock_report.
#   make cts_trial TRIAL=no_lead TRIAL_LEAD=0
#   make cts_trial TRIAL=read_delay TRIAL_READ_SKEW=sg13g2_dlygate4sd1_1 TRIAL_DB=build/flow/trials/read_delay.odb
TRIAL ?= trial
TRIAL_LEAD ?= $(CTS_MACRO_LEAD)
TRIAL_SCAN ?= 1
TRIAL_ARGS ?= -max_skew $(CTS_MAX_SKEW) -no_gate_clones -latency_as_skew
TRIAL_THREADS ?= 4
TRIAL_READ_SKEW ?=
TRIAL_READ_REGISTERS = u_symbol_ring.g_ram*.u_ring_ram.read_data*
TRIAL_SRAM_LEVELS ?= 0
TRIAL_DB ?=
TRIAL_DIR = $(FLOW_DIR)/trials

.PHONY: cts_trial

cts_trial: $(FLOW_DIR)/place.odb
	@mkdir -p $(TRIAL_DIR)
	@TRIAL_LEAD=$(TRIAL_LEAD) TRIAL_SCAN=$(TRIAL_SCAN) TRIAL_READ_SKEW="$(TRIAL_READ_SKEW)" TRIAL_SRAM_LEVELS=$(TRIAL_SRAM_LEVELS) TRIAL_READ_REGISTERS="$(TRIAL_READ_REGISTERS)" TRIAL_DB=$(TRIAL_DB) TRIAL_ARGS="$(TRIAL_ARGS)" THREADS=$(TRIAL_THREADS) \
	  TRIAL_REPORT=$(TRIAL_DIR)/$(TRIAL).txt $(LAYOUT) scripts/cts_trial.tcl > $(TRIAL_DIR)/$(TRIAL).log 2>&1 \
	  || { tail -n 20 $(TRIAL_DIR)/$(TRIAL).log; exit 1; }
	@grep "CTS-0901" $(TRIAL_DIR)/$(TRIAL).log | head -n 1
	@cat $(TRIAL_DIR)/$(TRIAL).txt

# HAND-OFF VIEWS
# Built from the final layout into $(VIEWS_DIR). The abstract and the timing models are also committed
# under views/, and make update_views copies them there from a build. Their settings stand here, since
# a change in flow/settings.mk reruns the whole flow.
export VIEWS_DIR = $(BUILD)/views
VIEW_FLOW_DIR = $(FLOW_DIR)
VIEW_LAYOUT_SUM = $(STAMPS)/final.sum
VIEW_STAMPS = $(STAMPS)
export VIEW_MODES = high_rate low_rate
export VIEW_CORNERS = slow typ fast

# Parasitics come from the platform's extraction rules, the set that the kit's own flow uses. The
# maximum and minimum interconnect corners scale their capacitance by 1.12 and 0.88, as the
# sign-off's corners do. The kit's other corner rules give 2.6 times that capacitance, and its flow
# leaves them out. The slow models take the maximum, the fast ones the minimum and the typical ones
# the nominal extraction.
export RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export RC_MAX_CAP_SCALE = 1.12
export RC_MIN_CAP_SCALE = 0.88

VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_WORK = $(VIEWS_DIR)/work
# Each grade's constraints and timing models carry its name: slot_sync at 111 MHz (release 1.0's
# names) and slot_sync_125 at 125 MHz.
VIEW_GRADES = slot_sync slot_sync_125
VIEW_PERIOD_slot_sync = 9.009
VIEW_PERIOD_slot_sync_125 = 8.0
export VIEW_CONSTRAINTS = $(foreach grade,$(VIEW_GRADES),$(grade):$(VIEW_PERIOD_$(grade)))
VIEW_SDCS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TIMING_MODES),$(VIEWS_DIR)/$(grade)_$(mode).sdc))
MODEL_SDCS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(TIMING_MODES),$(VIEW_WORK)/$(grade)_$(mode)_without_drivers.sdc))
VIEW_MODELS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(grade)_$(mode)_$(corner).lib)))
VIEW_NETLISTS = $(VIEWS_DIR)/slot_sync.v $(VIEWS_DIR)/slot_sync_power.v
VIEW_PARASITICS = $(VIEWS_DIR)/slot_sync_max.spef $(VIEWS_DIR)/slot_sync_min.spef
VIEW_SPEF_slow = $(VIEWS_DIR)/slot_sync_max.spef
VIEW_SPEF_typ = $(VIEW_WORK)/slot_sync_nominal.spef
VIEW_SPEF_fast = $(VIEWS_DIR)/slot_sync_min.spef
GENERATED = Generated by make views from the final layout, and copied to views/ by make update_views
TCL = tclsh

.PHONY: views update_views

views: $(VIEWS_DIR)/slot_sync.gds $(VIEWS_DIR)/slot_sync.lef $(VIEW_MODELS) $(VIEW_NETLISTS) $(VIEW_PARASITICS) $(VIEW_SDCS)

update_views: $(VIEWS_DIR)/slot_sync.lef $(VIEW_MODELS)
	@mkdir -p views
	cp $^ views/

define run_view
	@mkdir -p $(VIEW_LOGS)
	@echo "view $(2)"
	@start=$$(date +%s); FLOW_DIR=$(VIEW_FLOW_DIR) $(3) $(LAYOUT) $(1) > $(VIEW_LOGS)/$(2).log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(VIEW_LOGS)/$(2).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(VIEW_LOGS)/$(2).log; exit $$status; fi
endef

$(VIEW_STAMPS)/view_sdc.sum: FORCE
	$(call stamp,$(SDC_INPUTS) flow/constraints.tcl)

$(VIEW_STAMPS)/abstract.sum: $(VIEW_FLOW_DIR)/final.odb FORCE
	$(call stamp,$(VIEW_LAYOUT_SUM) flow/abstract.tcl)

$(VIEW_STAMPS)/netlist.sum: $(VIEW_FLOW_DIR)/final.odb FORCE
	$(call stamp,$(VIEW_LAYOUT_SUM) flow/netlist.tcl)

$(VIEW_STAMPS)/parasitics.sum: $(VIEW_FLOW_DIR)/final.odb FORCE
	$(call stamp,$(VIEW_LAYOUT_SUM) flow/parasitics.tcl $(RC_RULES),$(RC_MAX_CAP_SCALE) $(RC_MIN_CAP_SCALE))

$(VIEWS_DIR)/slot_sync.gds: $(VIEW_FLOW_DIR)/final/slot_sync.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW_SDCS) $(MODEL_SDCS) &: $(VIEW_STAMPS)/view_sdc.sum
	@echo "view constraints"
	@$(TCL) flow/constraints.tcl

# The tool's own header lines are dropped, so that the file says what made it.
$(VIEWS_DIR)/slot_sync.lef: $(VIEW_STAMPS)/abstract.sum
	$(call run_view,flow/abstract.tcl,abstract)
	@{ echo "# $(GENERATED)"; grep -v '^#' $(VIEW_WORK)/slot_sync.lef; } > $@

$(VIEW_NETLISTS) &: $(VIEW_STAMPS)/netlist.sum
	$(call run_view,flow/netlist.tcl,netlist)

$(VIEW_PARASITICS) $(VIEW_SPEF_typ) &: $(VIEW_STAMPS)/parasitics.sum
	$(call run_view,flow/parasitics.tcl,parasitics)

# One session for each grade, mode and corner
define timing_model
$(VIEW_STAMPS)/model_$(1)_$(2).sum: $(VIEW_SPEF_$(2)) $(VIEW_WORK)/$(1)_without_drivers.sdc FORCE
	$$(call stamp,$(VIEW_LAYOUT_SUM) $(VIEW_SPEF_$(2)) $(VIEW_WORK)/$(1)_without_drivers.sdc flow/timing_model.tcl)

$(VIEWS_DIR)/$(1)_$(2).lib: $(VIEW_STAMPS)/model_$(1)_$(2).sum
	$$(call run_view,flow/timing_model.tcl,model_$(1)_$(2),VIEW_NAME=$(1)_$(2) VIEW_SDC=$(VIEW_WORK)/$(1)_without_drivers.sdc \
	  VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_$(2)))
	@{ echo "/* $$(GENERATED) */"; sed '1{/^\/\*.*\*\/$$$$/d}' $(VIEW_WORK)/$(1)_$(2).lib; } > $$@

endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(grade)_$(mode),$(corner))))))

# OWN CHECK OF THE VIEWS
# The abstract against the netlist and the edges of the interfaces, and each timing model against
# the final layout's own port timing at its corner, which is taken without port drivers as the
# models are. Each bad case must fail for its own fault, or the check has gone blind.
# The constraints' load on every output, in pF
VIEW_PORT_LOAD = 0.020
VIEW_PORT_REPORTS = $(patsubst $(VIEWS_DIR)/%.lib,$(VIEWS_DIR)/reports/ports_%.txt,$(VIEW_MODELS))
VIEW_CHECK_INPUTS = $(VIEWS_DIR)/slot_sync.lef $(VIEW_NETLISTS) $(VIEW_MODELS) $(VIEW_PORT_REPORTS)
# Output delays are read from the models' tables by linear steps along the load, which stays within
# 5 ps of the layout here.
VIEW_TOLERANCE = 0.010
CHECK_VIEWS = python3 scripts/check_views.py --interface doc/interface.rst --settings flow/settings.mk \
  --netlist $(VIEWS_DIR)/slot_sync.v --load $(VIEW_PORT_LOAD) --tolerance $(VIEW_TOLERANCE)
VIEW_CHECK_MODELS = $(foreach model,$(VIEW_MODELS),--model $(model) $(patsubst $(VIEWS_DIR)/%.lib,$(VIEWS_DIR)/reports/ports_%.txt,$(model)))

.PHONY: check_views check_views_bad

define port_report
$(VIEW_STAMPS)/ports_$(1)_$(2).sum: $(VIEW_SPEF_$(2)) $(VIEW_WORK)/$(1)_without_drivers.sdc FORCE
	$$(call stamp,$(VIEW_LAYOUT_SUM) $(VIEW_SPEF_$(2)) $(VIEW_WORK)/$(1)_without_drivers.sdc scripts/port_timing.tcl)

$(VIEWS_DIR)/reports/ports_$(1)_$(2).txt: $(VIEW_STAMPS)/ports_$(1)_$(2).sum
	@mkdir -p $(VIEWS_DIR)/reports
	$$(call run_view,scripts/port_timing.tcl,ports_$(1)_$(2),PORT_CORNER=$(2) PORT_SPEF=$(VIEW_SPEF_$(2)) \
	  PORT_SDC=$(VIEW_WORK)/$(1)_without_drivers.sdc PORT_REPORT=$$@)

endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_report,$(grade)_$(mode),$(corner))))))

check_views: $(VIEW_CHECK_INPUTS)
	$(CHECK_VIEWS) --lef $(VIEWS_DIR)/slot_sync.lef $(VIEW_CHECK_MODELS)

define bad_view
	@mkdir -p $(VIEWS_DIR)/bad
	@sed -f tests/cases/$(1).sed $(2) > $(VIEWS_DIR)/bad/$(or $(5),$(notdir $(2)))
	@if cmp -s $(2) $(VIEWS_DIR)/bad/$(or $(5),$(notdir $(2))); then echo "tests/cases/$(1).sed changed nothing"; exit 1; fi
	@if $(CHECK_VIEWS) $(3) > $(VIEWS_DIR)/bad/$(1).txt; then echo "the views check passed tests/cases/$(1).sed"; exit 1; fi
	@grep "$(4)" $(VIEWS_DIR)/bad/$(1).txt || { echo "tests/cases/$(1).sed failed for another fault"; \
	  cat $(VIEWS_DIR)/bad/$(1).txt; exit 1; }
endef

check_views_bad: $(VIEW_CHECK_INPUTS)
	$(call bad_view,lef_pin_west,$(VIEWS_DIR)/slot_sync.lef,--lef $(VIEWS_DIR)/bad/slot_sync.lef $(VIEW_CHECK_MODELS),pin dec_symbol_valid is on the west edge)
	$(call bad_view,liberty_missing_setup,$(VIEWS_DIR)/slot_sync_high_rate_slow.lib,--lef $(VIEWS_DIR)/slot_sync.lef \
	  --model $(VIEWS_DIR)/bad/slot_sync_high_rate_slow.lib $(VIEWS_DIR)/reports/ports_slot_sync_high_rate_slow.txt,dec_extrinsic_valid has 0 setup_rising arcs)
	$(call bad_view,liberty_slow_as_fast,$(VIEWS_DIR)/slot_sync_high_rate_slow.lib,--lef $(VIEWS_DIR)/slot_sync.lef \
	  --model $(VIEWS_DIR)/bad/slot_sync_high_rate_fast.lib $(VIEWS_DIR)/reports/ports_slot_sync_high_rate_fast.txt,dec_extrinsic_ready late rise delay,slot_sync_high_rate_fast.lib)

# CLOCK REPORT
# Insertion and skew at every corner, held in both rate modes at the slow one, on the final layout
# unless CLOCK_LAYOUT names another (the tree's cts.odb, say).
CLOCK_LAYOUT ?= $(FLOW_DIR)/final.odb
CLOCK_MODES = high_rate low_rate scan_shift
CLOCK_CORNERS = slow typ fast

clock_report: $(CLOCK_LAYOUT)
	@mkdir -p $(FLOW_DIR)/reports/clock
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_MODE=$$mode CLOCK_SDC=constraints/$$mode.sdc CLOCK_CORNER=$$corner \
	  CLOCK_REPORT=$(FLOW_DIR)/reports/clock/$${mode}_$$corner.txt \
	  $(LAYOUT) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	  sed -n '3,/^$$/p' $(FLOW_DIR)/reports/clock/$${mode}_$$corner.txt | sed "s/^/$$mode $$corner  /"; \
	  grep -h '^FAIL' $(FLOW_DIR)/reports/clock/$${mode}_$$corner.txt || true; \
	done; done; exit $$status

# CONSTRAINT BOUNDS OF EACH GRADE
# Every period, setup uncertainty, port budget and max delay of the three modes at each grade's clk_hi
# period. At 9.009 ns they must equal those of the released constraints (tests/cases/
# sdc_bounds_released.txt, listed from release 1.0 by the same script), and the 8.0 ns grade's list must
# differ from them, or the comparison has gone blind.
GRADE_PERIODS = 9.009 8.0
BOUNDS_DIR = $(BUILD)/constraints

.PHONY: sdc_bounds

sdc_bounds: $(SDC_INPUTS) scripts/sdc_bounds.tcl
	@mkdir -p $(BOUNDS_DIR)
	@for period in $(GRADE_PERIODS); do \
	  $(TCL) scripts/sdc_bounds.tcl $$period $(TIMING_MODES) > $(BOUNDS_DIR)/bounds_$$period.txt || exit 1; done
	@diff tests/cases/sdc_bounds_released.txt $(BOUNDS_DIR)/bounds_9.009.txt \
	  || { echo "the 9.009 ns constraints differ from the released ones"; exit 1; }
	@! cmp -s tests/cases/sdc_bounds_released.txt $(BOUNDS_DIR)/bounds_8.0.txt \
	  || { echo "the 8.0 ns constraints equal the released ones"; exit 1; }
	@grep max_delay $(BOUNDS_DIR)/bounds_8.0.txt
	@echo "constraint bounds: 9.009 ns as released, $$(diff tests/cases/sdc_bounds_released.txt $(BOUNDS_DIR)/bounds_8.0.txt | grep -c '^>') bounds follow the 8.0 ns period"

# CONTINUOUS INTEGRATION
# CI runs the function checks beside the flow to detailed routing. The early sign-off reads the
# placed design while the tree and routing are built, and the sign-off's macro, grid, routing and
# slack checks then read the routed one. A sign-off failure that signoff/pending lists leaves the
# run open and passing; any other fails it. The project's own checks run in make signoff.
SIGNOFF_CONFIG = signoff/slot_sync.toml
SIGNOFF_CORES = 8
FUNCTION_CORES = 5
CI_LOGS = $(BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS)
	@echo "function checks, log in $(CI_LOGS)/function.log"
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(FUNCTION_CORES) \
	  --out $(BUILD)/signoff/function > $(CI_LOGS)/function.log 2>&1 & function=$$!; \
	  $(MAKE) --no-print-directory ci_layout; layout=$$?; \
	  wait $$function; status=$$?; cat $(CI_LOGS)/function.log; \
	  test $$layout -eq 0 && test $$status -eq 0

ci_layout:
	$(MAKE) place check_floorplan
	@echo "early sign-off on the placed design, log in $(CI_LOGS)/early.log"
	@signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early \
	  > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory gds check_final; layout=$$?; \
	  wait $$early; status=$$?; cat $(CI_LOGS)/early.log; \
	  test $$layout -eq 0 && test $$status -eq 0
	$(call listed_check,check_route)
	$(MAKE) equivalence_final
	signoff run $(SIGNOFF_CONFIG) --only macros,grid,routing,slack -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/layout

# The router's own markers and wiring faults on the final layout.
ROUTE_COUNTS = awk '$$1 == "router_markers" || $$1 == "wiring_faults" { print; if ($$2 != 0) bad = 1; found++ } \
  END { if (found != 2) { print "no router counts"; exit 1 } exit bad }'

check_route: $(FINAL_DIR)/slot_sync.gds
	@$(ROUTE_COUNTS) $(FLOW_DIR)/reports/final.txt

check_route_bad:
	@if $(ROUTE_COUNTS) tests/cases/bad_final.txt; then echo "the route check passed tests/cases/bad_final.txt"; exit 1; fi

# An item that signoff/pending lists as own:check_final:ITEM is a listed miss. The bad floorplan must
# still fail with the same list, and a listed item must not turn a failure elsewhere into a pass.
check_final: $(FINAL_DIR)/slot_sync.gds
	python3 scripts/check_floorplan.py --settings flow/settings.mk --def $(FINAL_DIR)/slot_sync.def --chains \
	  --listed check_final --pending $(PENDING)
	@if python3 scripts/check_floorplan.py --settings flow/settings.mk --def tests/cases/bad_floorplan.def \
	    --listed check_final --pending $(PENDING) > $(FLOW_DIR)/reports/bad_final_listed.txt; then \
	  echo "the final check passed tests/cases/bad_floorplan.def with the listed items"; exit 1; fi

# The sign-off's extraction reads the final DEF and leaves these nets in parts, while LVS finds them
# whole (signoff/pending). The flow's own extraction of the final database must join every pin of
# each. The bad case drops the first resistor of each net from a copy.
PARASITICS_NETS = spare_36_low_2
CHECK_NET_PARASITICS = python3 scripts/check_net_parasitics.py

check_net_parasitics: $(VIEW_SPEF_slow)
	$(CHECK_NET_PARASITICS) --spef $< $(PARASITICS_NETS)

check_net_parasitics_bad: $(VIEW_SPEF_slow)
	@mkdir -p $(VIEWS_DIR)/bad
	awk 'NR == FNR { if ($$1 == "*NAME_MAP") map = 1; else if ($$1 == "*D_NET") map = 0; \
	       if (map && split("$(PARASITICS_NETS)", nets, " ")) for (n in nets) if ($$2 == nets[n]) id[$$1] = 1; next } \
	     $$1 == "*D_NET" { net = ($$2 in id) } net && $$1 == "*RES" { drop = 1; print; next } \
	     drop && net { drop = 0; next } { print }' $< $< > $(VIEWS_DIR)/bad/split_nets.spef
	@if $(CHECK_NET_PARASITICS) --spef $(VIEWS_DIR)/bad/split_nets.spef $(PARASITICS_NETS); then \
	  echo "the net parasitics check passed nets without their first resistor"; exit 1; fi

# An own check that fails while signoff/pending lists it as own:NAME is a listed miss, and the build
# goes on. A listed check that passes fails the build, so that its row is removed.
PENDING = signoff/pending

define listed_check
	@if $(MAKE) --no-print-directory $(1); then \
	  if grep -q "^own:$(1) " $(PENDING) 2>/dev/null; then echo "own:$(1) passes, but $(PENDING) lists it"; exit 1; fi; \
	elif grep -q "^own:$(1) " $(PENDING) 2>/dev/null; then \
	  echo "LISTED MISS $$(grep "^own:$(1) " $(PENDING))"; \
	else exit 1; fi

endef

own_checks: sdc_bounds verify verify_bad_cases check_route_bad check_top_metal check_top_metal_bad power_ratio_bad check_views check_views_bad \
            request_survey request_survey_bad histogram_address histogram_address_bad check_net_parasitics check_net_parasitics_bad
	$(call listed_check,throughput)
	$(call listed_check,power_ratio)
	$(call listed_check,power_ratio_125)

# SIGN-OFF
# Every result from the committed files, the project's own checks, then the whole sign-off of each
# grade, one run after the other, since each run's DRC takes much of the memory.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from the runs, after a change that moves their
# figures.
SIGNOFF_RECORD ?=
SIGNOFF_GRADE_CONFIG = signoff/slot_sync_125.toml
SIGNOFF_CONFIGS = $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE_CONFIG)

signoff:
	$(MAKE) layout views check_floorplan check_final check_route
	$(call listed_check,clock_report)
	$(MAKE) own_checks
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j 10 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full || status=1; \
	  signoff run $(SIGNOFF_GRADE_CONFIG) -j 10 $(SIGNOFF_RECORD) --out $(BUILD)/signoff/full_125 || status=1; \
	  exit $$status

# The release bars on the results of make signoff, whose figures the committed record must hold: the
# sign-off compares them and refuses to write the record in a release run.
release:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j 10 --release --out $(BUILD)/signoff/release_$$(basename $$config .toml) || status=1; \
	done; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(STAMPS)

FORCE:

include tests/verify.mk
include power.mk
