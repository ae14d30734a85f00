# REGISTER REQUEST SURVEY
# Every flop whose next state depends on the held register request bus, with the condition under
# which it takes the bus, proved with two copies of the logic that differ only in the bus. The
# released RTL must show exactly the histogram input stages' address flops taking the bus outside a
# synchronized request. The RTL must show none, and a copy with the histogram input stage of release
# 1.2, which loads the bus into the address in every cycle without an event, must show exactly the
# histogram input stages' address flops.
REQUEST_SURVEY_DIR = $(VERIFY_DIR)/request_survey
REQUEST_SURVEY = scripts/request_survey.sh
REQUEST_SURVEY_RELEASED = u_phase_histogram*.stage1_address=32
RELEASED_ADDRESS_PATCH = tests/cases/histogram_address_released.patch
RELEASED_ADDRESS_SOURCE = $(VERIFY_DIR)/released_address
RELEASED_ADDRESS_FILES = $(addprefix $(RELEASED_ADDRESS_SOURCE)/,$(DESIGN_FILES))

$(RELEASED_ADDRESS_SOURCE)/source.done: $(RELEASED_ADDRESS_PATCH) $(DESIGN_FILES) tests/request_survey.mk
	@rm -rf $(RELEASED_ADDRESS_SOURCE)
	@mkdir -p $(sort $(dir $(RELEASED_ADDRESS_FILES)))
	@for file in $(DESIGN_FILES); do cp $$file $(RELEASED_ADDRESS_SOURCE)/$$file; done
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RELEASED_ADDRESS_SOURCE) < $(RELEASED_ADDRESS_PATCH) \
	  || { echo "$(RELEASED_ADDRESS_PATCH) does not apply to the RTL"; exit 1; }
	@touch $@

.PHONY: request_survey request_survey_bad

request_survey:
	$(REQUEST_SURVEY) $(REQUEST_SURVEY_DIR)/rtl $(DESIGN) "$(SLOW_LIBS)" "$(DESIGN_FILES)"

request_survey_bad: $(RELEASED_ADDRESS_SOURCE)/source.done
	$(REQUEST_SURVEY) $(REQUEST_SURVEY_DIR)/released $(DESIGN) "$(SLOW_LIBS)" "$(RELEASED_ADDRESS_FILES)" $(REQUEST_SURVEY_RELEASED)

# HISTOGRAM ADDRESS HOLD
# An assertion bound into every histogram requires stage1_address to hold in each cycle that takes
# neither an event nor an access. The workload run reads and clears histogram words under full load,
# so both kinds of cycle occur with events flowing. The RTL with the address change must pass, and
# each histogram must report cycles in which the held bus carried another address. The copy with the
# release 1.2 input stage must fail the assertion.
HISTOGRAM_ADDRESS_DIR = $(VERIFY_DIR)/histogram_address
HISTOGRAM_ADDRESS_CHECK = tests/histogram_address_check.sv
HISTOGRAM_ADDRESS_RUN = +test=workload +seed=1
HISTOGRAM_ADDRESS_ERROR = HISTOGRAM ADDRESS ERROR
histogram_address_run = $(KIT_MODELS) $(1) $(BENCH_FILES) $(HISTOGRAM_ADDRESS_CHECK) --top slot_sync_tb $(HISTOGRAM_ADDRESS_RUN)

# $(call histogram_address_counts,LOG) prints each histogram's count line and fails unless all four
# saw cycles without an event or access in which the bus held another address.
define histogram_address_counts
	@grep "^HISTOGRAM ADDRESS .*cycles without" $(1) | sed "s/^HISTOGRAM ADDRESS //"
	@test $$(grep -c "^HISTOGRAM ADDRESS .*cycles without" $(1)) -eq 4 || { echo "not four histograms reported"; exit 1; }
	@! grep "^HISTOGRAM ADDRESS .*: 0 cycles\|, 0 with another address" $(1) \
	  || { echo "a histogram was not exercised without an event or access"; exit 1; }
endef

.PHONY: histogram_address histogram_address_bad

histogram_address:
	$(call simulate,$(HISTOGRAM_ADDRESS_DIR)/rtl.log,BENCH PASS,$(call histogram_address_run,$(DESIGN_FILES)))
	@! grep "$(HISTOGRAM_ADDRESS_ERROR)" $(HISTOGRAM_ADDRESS_DIR)/rtl.log || { echo "the assertion failed"; exit 1; }
	$(call histogram_address_counts,$(HISTOGRAM_ADDRESS_DIR)/rtl.log)
	@echo "HISTOGRAM ADDRESS PASS"

histogram_address_bad: $(RELEASED_ADDRESS_SOURCE)/source.done
	$(call simulate_bad,$(HISTOGRAM_ADDRESS_DIR)/released.log,$(HISTOGRAM_ADDRESS_ERROR),$(call histogram_address_run,$(RELEASED_ADDRESS_FILES)))
	@grep -m 4 "$(HISTOGRAM_ADDRESS_ERROR)" $(HISTOGRAM_ADDRESS_DIR)/released.log
	$(call histogram_address_counts,$(HISTOGRAM_ADDRESS_DIR)/released.log)
	@echo "HISTOGRAM ADDRESS BAD CASE FAILED AS IT MUST"
