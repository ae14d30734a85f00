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
