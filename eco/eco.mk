# REGISTER ADDRESS CHANGE
# The released RTL stays as it is, so that make still rebuilds the frozen layout. The change is a patch
# that make applies to a copy of the design files, from which the change's checks and synthesis read.
ECO_DIR = $(BUILD)/eco
ECO_PATCH = eco/histogram_address.patch
ECO_SOURCE = $(ECO_DIR)/source
ECO_DESIGN_FILES = $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))

$(ECO_DIR)/source.done: $(ECO_PATCH) $(DESIGN_FILES) eco/eco.mk
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(sort $(dir $(ECO_DESIGN_FILES)))
	@for file in $(DESIGN_FILES); do cp $$file $(ECO_SOURCE)/$$file; done
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH) \
	  || { echo "$(ECO_PATCH) does not apply to the RTL"; exit 1; }
	@changed=0; for file in $(DESIGN_FILES); do cmp -s $$file $(ECO_SOURCE)/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "$(ECO_PATCH) changes nothing"; exit 1; }
	@touch $@

.PHONY: eco_source
eco_source: $(ECO_DIR)/source.done

# SYNTHESIS OF THE PATCHED COPY
# The sign-off's equivalence compares the changed layout with this netlist, register by register.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/slot_sync.v

$(STAMPS)/eco_synth.sum: $(ECO_DIR)/source.done FORCE
	$(call stamp,$(ECO_DESIGN_FILES) $(SDC_INPUTS) $(SYNTHESIS_TOOL_FILES) flow/settings.mk,HYPOTHESES=$(HYPOTHESES))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sum
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	@echo "synthesis of the patched RTL"
	@start=$$(date +%s); DESIGN_FILES="$(ECO_DESIGN_FILES)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	  SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports $(SYNTHESIS) > $(ECO_SYNTH_DIR)/synth.log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(ECO_SYNTH_DIR)/synth.log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit $$status; fi
	@cat $(ECO_SYNTH_DIR)/reports/results.rpt

.PHONY: eco_synth
eco_synth: $(ECO_SYNTH_NETLIST)

# ECO ON THE ROUTED LAYOUT
# The change is built from spare cells on the frozen layout's final database. Each entry of ECO_HOLD
# names a register bus and the register whose D input lets it load, with % for the unit's number.
# Spares whose boxes lie within ECO_CLUSTER_GAP um of each other form one cluster. Global routing of
# the change keeps no capacity back, so that it needs no room from the wires around it.
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_FINAL_DIR = $(ECO_FLOW_DIR)/final
export ECO_HOLD = u_phase_histogram%.stage1_address u_phase_histogram%.stage1_valid
export ECO_CLUSTER_GAP = 15
export ECO_TOP_LAYER ?= $(MAX_ROUTING_LAYER)
export ECO_LAYER_ADJUSTMENTS ?= Metal2 0 Metal3 0 Metal4 0 Metal5 0
ECO_SETTINGS = $(ECO_HOLD) $(ECO_CLUSTER_GAP) $(ECO_TOP_LAYER) $(ECO_LAYER_ADJUSTMENTS)

define run_eco
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@echo "eco stage $(1)"
	@start=$$(date +%s); FLOW_DIR=$(ECO_FLOW_DIR) FINAL_DIR=$(ECO_FINAL_DIR) $(3) $(2) > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" >> $(ECO_FLOW_DIR)/logs/$(1).log; \
	  if [ $$status -ne 0 ]; then tail -n 30 $(ECO_FLOW_DIR)/logs/$(1).log; exit $$status; fi
endef

$(STAMPS)/eco_route.sum: $(FLOW_DIR)/final.odb FORCE
	$(call stamp,$(STAMPS)/final.sum eco/eco.tcl,$(ECO_SETTINGS))

$(STAMPS)/eco_final.sum: $(ECO_FLOW_DIR)/route.odb FORCE
	$(call stamp,$(STAMPS)/eco_route.sum flow/final.tcl flow/scenes.tcl)

$(STAMPS)/eco_gds.sum: $(ECO_FLOW_DIR)/final.odb FORCE
	$(call stamp,$(STAMPS)/eco_final.sum flow/gds.py)

$(STAMPS)/eco_picture.sum: $(ECO_FLOW_DIR)/final.odb FORCE
	$(call stamp,$(STAMPS)/eco_final.sum flow/picture.tcl)

$(ECO_FLOW_DIR)/route.odb: $(STAMPS)/eco_route.sum
	$(call run_eco,route,eco/eco.tcl,ECO_START=$(FLOW_DIR)/final.odb $(LAYOUT))
	@cat $(ECO_FLOW_DIR)/reports/eco_changes.txt | tail -n 5

$(ECO_FLOW_DIR)/final.odb: $(STAMPS)/eco_final.sum
	$(call run_eco,final,flow/final.tcl,$(LAYOUT))

$(ECO_FINAL_DIR)/slot_sync.gds: $(STAMPS)/eco_gds.sum
	$(call run_eco,gds,flow/gds.py,$(KLAYOUT_PYTHON))

$(ECO_FLOW_DIR)/final.png: $(STAMPS)/eco_picture.sum
	$(call run_eco,picture,flow/picture.tcl,$(PICTURE))

.PHONY: eco_route eco_layout
eco_route: $(ECO_FLOW_DIR)/route.odb
eco_layout: $(ECO_FINAL_DIR)/slot_sync.gds $(ECO_FLOW_DIR)/final.png

# DESIGN FILES OF THE CHANGE
# The sign-off's configurations of the changed layout read the patched copy, with each grade's clocks
# and bench runs as the released design files have them.
ECO_DESIGNS = $(ECO_DIR)/design.json $(ECO_DIR)/design_125.json

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/source.done
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  design['files'] = ['$(ECO_SOURCE)/' + name for name in design['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=4)" $< $@

$(ECO_DIR)/design_125.json: designs/slot_sync_125.json $(ECO_DIR)/source.done
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  design['files'] = ['$(ECO_SOURCE)/' + name for name in design['files']]; \
	  json.dump(design, open(sys.argv[2], 'w'), indent=4)" $< $@

.PHONY: eco_designs
eco_designs: $(ECO_DESIGNS)

# ECO TRIALS
# The ECO stage with other routing settings, into build/eco/trials/NAME, with no stamp:
#   make eco_trial ECO_TRIAL=upper ECO_TOP_LAYER=Metal3 TRIAL_THREADS=4
ECO_TRIAL ?= trial
.PHONY: eco_trial
eco_trial: $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/trials/$(ECO_TRIAL)/reports
	FLOW_DIR=$(ECO_DIR)/trials/$(ECO_TRIAL) ECO_START=$(FLOW_DIR)/final.odb THREADS=$(TRIAL_THREADS) \
	  $(LAYOUT) eco/eco.tcl > $(ECO_DIR)/trials/$(ECO_TRIAL)/route.log 2>&1 || { tail -n 20 $(ECO_DIR)/trials/$(ECO_TRIAL)/route.log; exit 1; }
	@tail -n 5 $(ECO_DIR)/trials/$(ECO_TRIAL)/reports/eco_changes.txt

# VIEWS OF THE CHANGED LAYOUT
# make views and its own check, on the changed layout, into build/eco/views.
ECO_VIEWS_DIR = $(ECO_DIR)/views
# The abstract equals the released one, so views/slot_sync.lef serves both layouts, and the timing
# models are committed under views/eco by make update_eco_views.
ECO_VIEW_ARGUMENTS = VIEW_FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
  VIEW_LAYOUT_SUM=$(STAMPS)/eco_final.sum VIEW_STAMPS=$(STAMPS)/eco_views \
  GENERATED="Generated by make eco_views from the changed layout, and copied to views/eco by make update_eco_views"

.PHONY: eco_views update_eco_views
eco_views: $(ECO_FINAL_DIR)/slot_sync.gds
	$(MAKE) --no-print-directory views check_views $(ECO_VIEW_ARGUMENTS)
	@test "$$(tail -n +2 views/slot_sync.lef | sha256sum)" = "$$(tail -n +2 $(ECO_VIEWS_DIR)/slot_sync.lef | sha256sum)" \
	  || { echo "the changed layout's abstract differs from views/slot_sync.lef"; exit 1; }

# The abstract comparison must fail on an abstract with a pin moved to the west edge.
.PHONY: eco_views_bad
eco_views_bad: $(ECO_VIEWS_DIR)/slot_sync.lef
	@mkdir -p $(ECO_VIEWS_DIR)/bad
	sed -f tests/cases/lef_pin_west.sed $(ECO_VIEWS_DIR)/slot_sync.lef > $(ECO_VIEWS_DIR)/bad/slot_sync.lef
	@! test "$$(tail -n +2 views/slot_sync.lef | sha256sum)" = "$$(tail -n +2 $(ECO_VIEWS_DIR)/bad/slot_sync.lef | sha256sum)" \
	  || { echo "the abstract comparison passed tests/cases/lef_pin_west.sed"; exit 1; }
	@echo "the abstract comparison fails an abstract with a pin on the west edge"

update_eco_views:
	@mkdir -p views/eco
	cp $(ECO_VIEWS_DIR)/*_*_*.lib views/eco/

# TIMED RATE CHANGE ON THE CHANGED LAYOUT
# make rate_change_timed on the changed netlist, with the SDF of its own parasitics. The histogram
# input stages must show no timing check.
ECO_VERIFY_ARGUMENTS = FINAL_DB=$(ECO_FLOW_DIR)/final.odb VERIFY_DIR=$(ECO_DIR)/verify VIEWS_DIR=$(ECO_VIEWS_DIR)

.PHONY: eco_rate_change_timed
eco_rate_change_timed: $(ECO_FINAL_DIR)/slot_sync.gds
	$(MAKE) --no-print-directory $(ECO_VIEWS_DIR)/slot_sync_max.spef $(ECO_VIEW_ARGUMENTS)
	$(MAKE) --no-print-directory rate_change_timed $(ECO_VERIFY_ARGUMENTS)
	@awk -F'\t' 'NR > 1 && $$1 >= $(TIMING_CHECKS_FROM_PS) && $$2 ~ /u_phase_histogram[0-9]+\.stage1_address/ { print; found = 1 } \
	  END { exit found }' $(ECO_DIR)/verify/rate_change/timing_checks_*.txt \
	  || { echo "timing checks at the histogram input stages"; exit 1; }
	@echo "no timing check at the histogram input stages"

# The same count on the released layout's timed runs must find them, or the count has gone blind.
.PHONY: eco_rate_change_timed_bad
eco_rate_change_timed_bad:
	$(MAKE) --no-print-directory rate_change_timed
	@! awk -F'\t' 'NR > 1 && $$1 >= $(TIMING_CHECKS_FROM_PS) && $$2 ~ /u_phase_histogram[0-9]+\.stage1_address/ { found = 1 } \
	  END { exit found }' $(VERIFY_DIR)/rate_change/timing_checks_*.txt \
	  || { echo "the released layout showed no timing check at the histogram input stages"; exit 1; }
	@echo "the released layout's timed runs show timing checks at the histogram input stages"

