# GRADE WORKLOADS
# The 125 MHz grade's design file runs the workload at the grade's 0.45 ns slots. The workload at
# 0.5 ns slots left that file, so it runs here at the grade's clk_hi period. Each run is a target of
# its own, so make's -j 4 runs them side by side.
BENCH_GRADE_DIR = $(VERIFY_DIR)/bench_grade
BENCH_GRADE_DESIGN = designs/slot_sync_125.json
BENCH_GRADE_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_GRADE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_GRADE_RUN = +test=workload +seed=1 +symbol_ps=9000 +drift_ppm=100
BENCH_GRADE_HALF_RUN = +test=workload +seed=1
BENCH_GRADE_DROPOUT_RUN = +test=dropout,dropout_power +seed=1
BENCH_GRADE_LOG = $(BENCH_GRADE_DIR)/workload_0450ps.log
BENCH_GRADE_HALF_LOG = $(BENCH_GRADE_DIR)/workload_0500ps.log

.PHONY: bench_grade bench_grade_bad bench_grade_unsure bench_grade_always

bench_grade_always:

$(BENCH_GRADE_HALF_LOG): bench_grade_always
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) --top $(BENCH_GRADE_TOP) \
	  $(BENCH_GRADE_HALF_RUN) +period_ns=$(BENCH_GRADE_PERIOD))

bench_grade: $(BENCH_GRADE_HALF_LOG)
	@! grep -qF '"$(BENCH_GRADE_HALF_RUN)"' $(BENCH_GRADE_DESIGN) \
	  || { echo "$(BENCH_GRADE_DESIGN) names the 0.5 ns workload again"; exit 1; }
	@grep -qF '"$(BENCH_GRADE_RUN)"' $(BENCH_GRADE_DESIGN) \
	  || { echo "$(BENCH_GRADE_DESIGN) does not name the grade's workload $(BENCH_GRADE_RUN)"; exit 1; }
	@grep -H "^FIGURE\|^BENCH" $(BENCH_GRADE_HALF_LOG)
	@echo "BENCH GRADE PASS: the workload at 0.5 ns slots at $(BENCH_GRADE_PERIOD) ns"

# UNSURE SYMBOLS
# A copy of the bench that prints, for each codeword it compares, how many of its symbols the model
# leaves unsure. Run once on the grade's workload for the run record.
BENCH_GRADE_UNSURE_TB = $(BENCH_GRADE_DIR)/unsure/slot_sync_tb.sv
BENCH_GRADE_UNSURE_FILES = $(subst tb/slot_sync_tb.sv,$(BENCH_GRADE_UNSURE_TB),$(BENCH_FILES))

$(BENCH_GRADE_UNSURE_TB): tests/cases/bench_unsure_count.sed tb/slot_sync_tb.sv
	@mkdir -p $(@D)
	sed -f tests/cases/bench_unsure_count.sed tb/slot_sync_tb.sv > $@
	@test $$(diff tb/slot_sync_tb.sv $@ | grep -c "^>") -gt 0 \
	  || { echo "tests/cases/bench_unsure_count.sed changed nothing in the bench"; exit 1; }

bench_grade_unsure: $(BENCH_GRADE_UNSURE_TB)
	$(call simulate,$(BENCH_GRADE_DIR)/unsure/workload.log,BENCH PASS,$(KIT_MODELS) $(DESIGN_FILES) $(BENCH_GRADE_UNSURE_FILES) \
	  --top $(BENCH_GRADE_TOP) $(BENCH_GRADE_RUN) +period_ns=$(BENCH_GRADE_PERIOD))
	@grep "unsure symbols" $(BENCH_GRADE_DIR)/unsure/workload.log | sed 's/^.* ns //' | grep . \
	  || { echo "the copy printed no unsure count"; exit 1; }

# BAD CASES
# The first design takes the dropout request into STATUS alone, so it maps, writes and streams
# through the dropout. The bench must fail it on the symbol port. The second design drops the
# reciprocal's low six bits from the mapper's product. They are zero in RECIP_HI and RECIP_LO at 0.5
# and 2 ns slots, so only the grade's 0.45 ns slots show the fault, and the workload at 0.5 ns slots
# passes.
BENCH_GRADE_BAD = $(BENCH_GRADE_DIR)/bad
BENCH_GRADE_STATUS_ONLY = $(subst rtl/branch_control.sv,$(BENCH_GRADE_BAD)/branch_control.sv,$(DESIGN_FILES))
BENCH_GRADE_LOW_BITS = $(subst rtl/slot_mapper.sv,$(BENCH_GRADE_BAD)/slot_mapper.sv,$(DESIGN_FILES))

$(BENCH_GRADE_BAD)/branch_control.sv: tests/cases/dropout_status_only.sed rtl/branch_control.sv bench_grade_always
	@mkdir -p $(@D)
	sed -f tests/cases/dropout_status_only.sed rtl/branch_control.sv > $@
	@test $$(diff rtl/branch_control.sv $@ | grep -c "^>") -eq 3 \
	  || { echo "tests/cases/dropout_status_only.sed did not change the request's RUN branch, ring abandon and STATUS bit 0"; exit 1; }

$(BENCH_GRADE_BAD)/slot_mapper.sv: tests/cases/mapper_recip_low_bits.sed rtl/slot_mapper.sv bench_grade_always
	@mkdir -p $(@D)
	sed -f tests/cases/mapper_recip_low_bits.sed rtl/slot_mapper.sv > $@
	@test $$(diff rtl/slot_mapper.sv $@ | grep -c "^>") -eq 1 \
	  || { echo "tests/cases/mapper_recip_low_bits.sed did not change the product"; exit 1; }

$(BENCH_GRADE_BAD)/status_only.log: $(BENCH_GRADE_BAD)/branch_control.sv
	$(call simulate_bad,$@,BENCH FAIL,$(KIT_MODELS) $(BENCH_GRADE_STATUS_ONLY) $(BENCH_FILES) \
	  --top $(BENCH_GRADE_TOP) $(BENCH_GRADE_DROPOUT_RUN) +period_ns=$(BENCH_GRADE_PERIOD))

$(BENCH_GRADE_BAD)/low_bits_grade.log: $(BENCH_GRADE_BAD)/slot_mapper.sv
	$(call simulate_bad,$@,BENCH FAIL,$(KIT_MODELS) $(BENCH_GRADE_LOW_BITS) $(BENCH_FILES) \
	  --top $(BENCH_GRADE_TOP) $(BENCH_GRADE_RUN) +period_ns=$(BENCH_GRADE_PERIOD))

$(BENCH_GRADE_BAD)/low_bits_half.log: $(BENCH_GRADE_BAD)/slot_mapper.sv
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(BENCH_GRADE_LOW_BITS) $(BENCH_FILES) \
	  --top $(BENCH_GRADE_TOP) $(BENCH_GRADE_HALF_RUN) +period_ns=$(BENCH_GRADE_PERIOD))

bench_grade_bad: $(addprefix $(BENCH_GRADE_BAD)/,status_only.log low_bits_grade.log low_bits_half.log)
	@grep -q "ERROR .*dec_symbol_valid 1 in a dropout" $(BENCH_GRADE_BAD)/status_only.log \
	  || { echo "the design that takes the dropout request into STATUS alone streamed nothing in a dropout"; exit 1; }
	@grep -h "ERROR" $(BENCH_GRADE_BAD)/status_only.log | head -n 2
	@grep -q "ERROR codeword [0-9]* (tag [0-9]*) differs from the model" $(BENCH_GRADE_BAD)/low_bits_grade.log \
	  || { echo "the mapper without the reciprocal's low bits matched the model at the grade's slots"; exit 1; }
	@grep -h "ERROR codeword [0-9]* (tag [0-9]*) differs from the model" $(BENCH_GRADE_BAD)/low_bits_grade.log | head -n 2
	@grep -h "^FIGURE symbol_rate\|^BENCH" $(BENCH_GRADE_BAD)/low_bits_half.log | sed 's/^/0.5 ns slots: /'
	@echo "BENCH GRADE BAD CASES FAILED AS THEY MUST"
