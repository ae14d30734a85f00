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
