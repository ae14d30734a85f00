# DETECTOR WAIT
# Extrinsic words go back against a held buffer in codewords cut short at 5 words, and then with three
# words of an unknown tag dropped inside a codeword. The first word after each cut, and the word after
# the gap once the waits have built a backlog, would read an SRAM of the ring in the cycle after its
# last read, so each must wait a cycle. The bench compares the loop's period correction with the
# reference model's errors for every word that was used. It runs at both grades' clk_hi.
DETECTOR_WAIT_DIR = $(VERIFY_DIR)/detector_wait
DETECTOR_WAIT_SEEDS = 1 2 3
DETECTOR_WAIT_PERIODS = 9.009 8
DETECTOR_WAIT_BENCH = $(KIT_MODELS) $(DESIGN_FILES) model/slot_sync_model.sv tests/detector_wait_tb.sv --top detector_wait_tb
DETECTOR_WAIT_REMOVED = $(DETECTOR_WAIT_DIR)/bad/error_detector.sv

.PHONY: detector_wait detector_wait_bad

detector_wait:
	$(foreach period,$(DETECTOR_WAIT_PERIODS),$(foreach seed,$(DETECTOR_WAIT_SEEDS),$(call simulate,$(DETECTOR_WAIT_DIR)/run_$(period)_$(seed).log,BENCH PASS,$(DETECTOR_WAIT_BENCH) +seed=$(seed) +period_ns=$(period))))
	@grep -H "waited a cycle\|loop period correction" $(foreach period,$(DETECTOR_WAIT_PERIODS),$(foreach seed,$(DETECTOR_WAIT_SEEDS),$(DETECTOR_WAIT_DIR)/run_$(period)_$(seed).log))

# The bad case takes the wait out. The ring SRAM is then enabled in two consecutive cycles, which its
# assertion reports, and the word read first takes the data of the second read, which moves the
# loop's period correction off the model's.
detector_wait_bad:
	@mkdir -p $(dir $(DETECTOR_WAIT_REMOVED))
	sed -f tests/cases/detector_wait_removed.sed rtl/error_detector.sv > $(DETECTOR_WAIT_REMOVED)
	@! cmp -s rtl/error_detector.sv $(DETECTOR_WAIT_REMOVED) || { echo "tests/cases/detector_wait_removed.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(DETECTOR_WAIT_DIR)/bad_removed.log,BENCH FAIL,$(subst rtl/error_detector.sv,$(DETECTOR_WAIT_REMOVED),$(DETECTOR_WAIT_BENCH)) +seed=1 +period_ns=9.009)
	@grep -q "u_ring_ram.idle_cycle" $(DETECTOR_WAIT_DIR)/bad_removed.log || { echo "no ring SRAM was seen enabled in two consecutive cycles"; exit 1; }
	@grep -q "ERROR loop period correction" $(DETECTOR_WAIT_DIR)/bad_removed.log || { echo "the loop's period correction matched the model without the wait"; exit 1; }
	@echo "DETECTOR WAIT BAD CASE FAILED AS IT MUST"
