# EXTRINSICS FOR A REUSED BUFFER
# The ring, detector and decoder port on their own, with a grid in place of the NCO. The reuse run
# streams four codewords and then offers words tagged with the first, whose buffer the fourth holds.
# The low-rate run returns two codewords from a decoder at 25 Mbeat/s with the 160 us turnaround.
EXTRINSIC_REUSE_DIR = $(VERIFY_DIR)/extrinsic_reuse
EXTRINSIC_REUSE_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/extrinsic_reuse_tb.sv --top extrinsic_reuse_tb
EXTRINSIC_REUSE_TABLE = $(VERIFY_DIR)/bad/decoder_port_four_tags.sv
EXTRINSIC_REUSE_WHOLE = $(VERIFY_DIR)/bad/symbol_ring_whole_buffer.sv
EXTRINSIC_REUSE_MACRO = $(VERIFY_DIR)/bad/symbol_ring_macro_free.sv

.PHONY: extrinsic_reuse extrinsic_reuse_bad

extrinsic_reuse:
	$(call simulate,$(EXTRINSIC_REUSE_DIR)/reuse.log,extrinsic_reuse PASS,$(EXTRINSIC_REUSE_BENCH) +case=reuse +words=40)
	$(call simulate,$(EXTRINSIC_REUSE_DIR)/reuse_one.log,extrinsic_reuse PASS,$(EXTRINSIC_REUSE_BENCH) +case=reuse +words=1)
	$(call simulate,$(EXTRINSIC_REUSE_DIR)/low_rate.log,extrinsic_reuse PASS,$(EXTRINSIC_REUSE_BENCH) +case=low_rate)
	@grep -h "^reuse:\|^low rate:" $(EXTRINSIC_REUSE_DIR)/reuse.log $(EXTRINSIC_REUSE_DIR)/reuse_one.log $(EXTRINSIC_REUSE_DIR)/low_rate.log

# The first bad case puts back the table of the last four tags, the second the buffer that the
# detector may read only while no codeword is written into it. The third lets the detector read
# the macro that the writer uses, which breaks the SRAM's idle cycle.
extrinsic_reuse_bad:
	@mkdir -p $(dir $(EXTRINSIC_REUSE_TABLE))
	sed -f tests/cases/extrinsic_reuse_four_tags.sed rtl/decoder_port.sv > $(EXTRINSIC_REUSE_TABLE)
	@! cmp -s rtl/decoder_port.sv $(EXTRINSIC_REUSE_TABLE) || { echo "tests/cases/extrinsic_reuse_four_tags.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(EXTRINSIC_REUSE_DIR)/bad_four_tags.log,extrinsic_reuse FAIL,$(subst rtl/decoder_port.sv,$(EXTRINSIC_REUSE_TABLE),$(EXTRINSIC_REUSE_BENCH)) +case=reuse +words=40)
	@grep -q "ERROR reuse: 40 of 40 words tagged 0 steered the loop" $(EXTRINSIC_REUSE_DIR)/bad_four_tags.log || \
	  { echo "the four-tag table used no word of the reused buffer"; exit 1; }
	sed -f tests/cases/extrinsic_reuse_whole_buffer.sed rtl/symbol_ring.sv > $(EXTRINSIC_REUSE_WHOLE)
	@! cmp -s rtl/symbol_ring.sv $(EXTRINSIC_REUSE_WHOLE) || { echo "tests/cases/extrinsic_reuse_whole_buffer.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(EXTRINSIC_REUSE_DIR)/bad_whole_buffer.log,extrinsic_reuse FAIL,$(subst rtl/symbol_ring.sv,$(EXTRINSIC_REUSE_WHOLE),$(EXTRINSIC_REUSE_BENCH)) +case=low_rate)
	@grep -q "ERROR low rate: EXT_DROPPED [1-9]" $(EXTRINSIC_REUSE_DIR)/bad_whole_buffer.log || \
	  { echo "the whole-buffer reuse dropped no word at the 160 us turnaround"; exit 1; }
	sed -f tests/cases/extrinsic_reuse_macro_free.sed rtl/symbol_ring.sv > $(EXTRINSIC_REUSE_MACRO)
	@! cmp -s rtl/symbol_ring.sv $(EXTRINSIC_REUSE_MACRO) || { echo "tests/cases/extrinsic_reuse_macro_free.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(EXTRINSIC_REUSE_DIR)/bad_macro_free.log,idle_cycle,$(subst rtl/symbol_ring.sv,$(EXTRINSIC_REUSE_MACRO),$(EXTRINSIC_REUSE_BENCH)) +case=low_rate)
	@echo "EXTRINSIC REUSE BAD CASES FAILED AS THEY MUST"
