# DROPOUT WITH A SLOW STREAM READER
# The decoder takes one beat every 19.9 ns or 20.0 ns (79.6 or 80.0 ns at low rate), just above and
# at its lowest rate, with and without a stall of 40 or 75 us (160 or 300 us at low rate) before the
# dropout, and one dropout is cleared while the core still waits for the stream reader. Only the
# codewords complete at the request may leave the ring, STATUS bit 0 must rise within three
# codewords at the decoder's rate of the write, and after each clear a codeword completed after it
# must reach the port with its photons.
DROPOUT_SLOW_READER_DIR = $(VERIFY_DIR)/dropout_slow_reader
DROPOUT_SLOW_READER_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/dropout_slow_reader_tb.sv --top dropout_slow_reader_tb
DROPOUT_SLOW_READER_PULSE = $(DROPOUT_SLOW_READER_DIR)/bad/branch_control.sv

.PHONY: dropout_slow_reader dropout_slow_reader_bad

dropout_slow_reader:
	$(call simulate,$(DROPOUT_SLOW_READER_DIR)/high.log,DROPOUT SLOW READER PASS,$(DROPOUT_SLOW_READER_BENCH) +low=0 +seed=1)
	$(call simulate,$(DROPOUT_SLOW_READER_DIR)/low.log,DROPOUT SLOW READER PASS,$(DROPOUT_SLOW_READER_BENCH) +low=1 +seed=2)
	@grep -H "STATUS bit 0\|after the clear" $(DROPOUT_SLOW_READER_DIR)/high.log $(DROPOUT_SLOW_READER_DIR)/low.log

# The bad case puts back the abandon of one cycle, after which the writer starts a codeword at every
# position 0 while the core waits for the stream reader.
dropout_slow_reader_bad:
	@mkdir -p $(dir $(DROPOUT_SLOW_READER_PULSE))
	sed -f tests/cases/dropout_slow_reader_pulse.sed rtl/branch_control.sv > $(DROPOUT_SLOW_READER_PULSE)
	@! cmp -s rtl/branch_control.sv $(DROPOUT_SLOW_READER_PULSE) || { echo "tests/cases/dropout_slow_reader_pulse.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(DROPOUT_SLOW_READER_DIR)/bad_pulse.log,DROPOUT SLOW READER FAIL,$(subst rtl/branch_control.sv,$(DROPOUT_SLOW_READER_PULSE),$(DROPOUT_SLOW_READER_BENCH)) +low=0 +seed=1 +keep_going=1)
	@grep -q "ERROR .*STATUS bit 0 still low" $(DROPOUT_SLOW_READER_DIR)/bad_pulse.log || { echo "STATUS bit 0 rose in time with the abandon of one cycle"; exit 1; }
	@grep -q "ERROR a codeword completed .* after the dropout request left the ring" $(DROPOUT_SLOW_READER_DIR)/bad_pulse.log || { echo "only the complete codewords left the ring with the abandon of one cycle"; exit 1; }
	$(call simulate_bad,$(DROPOUT_SLOW_READER_DIR)/bad_pulse_low.log,DROPOUT SLOW READER FAIL,$(subst rtl/branch_control.sv,$(DROPOUT_SLOW_READER_PULSE),$(DROPOUT_SLOW_READER_BENCH)) +low=1 +seed=2 +keep_going=1)
	@grep -q "ERROR .*the writer started .* codewords in the dropout" $(DROPOUT_SLOW_READER_DIR)/bad_pulse_low.log || { echo "the writer started no codeword in a low-rate dropout with the abandon of one cycle"; exit 1; }
	@echo "DROPOUT SLOW READER BAD CASE FAILED AS IT MUST"
