# TESTBENCH REVISION
# The next revision of the locked testbench and model stands as a patch on copies of them. The copies
# run every bench run of both grades on the RTL, with each design file's plusargs and its first clock's
# period added last, as the sign-off runs them, and the grade's workload at its 0.45 ns slots with
# clk_hi 100 ppm slow. At 111 MHz the locked files run beside them, and every line that the benches
# print must agree. Each run is a target of its own, so make's -j 4 runs four at once.
BENCH_REVISION_DIR = $(VERIFY_DIR)/bench_revision
BENCH_REVISION_PATCH = tests/cases/testbench_revision.patch
BENCH_REVISION_SOURCE = $(BENCH_REVISION_DIR)/source
BENCH_REVISION_FILES = $(addprefix $(BENCH_REVISION_SOURCE)/,$(BENCH_FILES))
BENCH_REVISION_DESIGN_111 = design.json
BENCH_REVISION_DESIGN_125 = designs/slot_sync_125.json

# Each run's plusargs as one word, with ~ for a space
bench_plusargs = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "~") for p in json.load(open("$(1)"))["bench"]["plusargs"]))')
first_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
run_plusargs = $(subst ~, ,$(word $(2),$(1)))
run_index = $(firstword $(foreach run,$(shell seq 1 $(words $(1))),$(if $(findstring $(2),$(word $(run),$(1))),$(run))))

BENCH_REVISION_TOP := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_REVISION_DESIGN_111)"))["bench"]["top"])')
BENCH_REVISION_RUNS_111 := $(call bench_plusargs,$(BENCH_REVISION_DESIGN_111))
BENCH_REVISION_RUNS_125 := $(call bench_plusargs,$(BENCH_REVISION_DESIGN_125))
BENCH_REVISION_PERIOD_111 := $(call first_period,$(BENCH_REVISION_DESIGN_111))
BENCH_REVISION_PERIOD_125 := $(call first_period,$(BENCH_REVISION_DESIGN_125))
BENCH_REVISION_INDEXES_111 := $(shell seq 1 $(words $(BENCH_REVISION_RUNS_111)))
BENCH_REVISION_INDEXES_125 := $(shell seq 1 $(words $(BENCH_REVISION_RUNS_125)))

# The grade's workload, which the grade's design file can name once the revision is locked
BENCH_REVISION_GRADE_RUN = +test=workload +seed=1 +symbol_ps=9000 +drift_ppm=100

BENCH_REVISION_LOCKED_111 = $(foreach run,$(BENCH_REVISION_INDEXES_111),$(BENCH_REVISION_DIR)/locked_111/run_$(run).log)
BENCH_REVISION_REVISED_111 = $(foreach run,$(BENCH_REVISION_INDEXES_111),$(BENCH_REVISION_DIR)/revised_111/run_$(run).log)
BENCH_REVISION_REVISED_125 = $(foreach run,$(BENCH_REVISION_INDEXES_125),$(BENCH_REVISION_DIR)/revised_125/run_$(run).log)
BENCH_REVISION_GRADE_LOG = $(BENCH_REVISION_DIR)/revised_125/grade_workload.log

# Lines that the benches print, without the simulator's own
bench_lines = grep -E '^([0-9.]+ ns |FIGURE |BENCH )' $(1)

.PHONY: bench_revision bench_revision_bad bench_revision_always

bench_revision_always:

# COPIES
$(BENCH_REVISION_DIR)/source.done: bench_revision_always
	@rm -rf $(BENCH_REVISION_SOURCE)
	@mkdir -p $(sort $(dir $(BENCH_REVISION_FILES)))
	@for file in $(BENCH_FILES); do cp $$file $(BENCH_REVISION_SOURCE)/$$file; done
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BENCH_REVISION_SOURCE) < $(BENCH_REVISION_PATCH) \
	  || { echo "$(BENCH_REVISION_PATCH) does not apply to $(BENCH_FILES)"; exit 1; }
	@changed=0; for file in $(BENCH_FILES); do cmp -s $$file $(BENCH_REVISION_SOURCE)/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "$(BENCH_REVISION_PATCH) changes nothing"; exit 1; }
	@touch $@

# RUNS
$(BENCH_REVISION_DIR)/locked_111/run_%.log: bench_revision_always
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) --top $(BENCH_REVISION_TOP) \
	  $(call run_plusargs,$(BENCH_REVISION_RUNS_111),$*) +period_ns=$(BENCH_REVISION_PERIOD_111))

$(BENCH_REVISION_DIR)/revised_111/run_%.log: $(BENCH_REVISION_DIR)/source.done
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(DESIGN_FILES) $(BENCH_REVISION_FILES) --top $(BENCH_REVISION_TOP) \
	  $(call run_plusargs,$(BENCH_REVISION_RUNS_111),$*) +period_ns=$(BENCH_REVISION_PERIOD_111))

$(BENCH_REVISION_DIR)/revised_125/run_%.log: $(BENCH_REVISION_DIR)/source.done
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(DESIGN_FILES) $(BENCH_REVISION_FILES) --top $(BENCH_REVISION_TOP) \
	  $(call run_plusargs,$(BENCH_REVISION_RUNS_125),$*) +period_ns=$(BENCH_REVISION_PERIOD_125))

$(BENCH_REVISION_GRADE_LOG): $(BENCH_REVISION_DIR)/source.done
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(DESIGN_FILES) $(BENCH_REVISION_FILES) --top $(BENCH_REVISION_TOP) \
	  $(BENCH_REVISION_GRADE_RUN) +period_ns=$(BENCH_REVISION_PERIOD_125))

bench_revision: $(BENCH_REVISION_LOCKED_111) $(BENCH_REVISION_REVISED_111) $(BENCH_REVISION_REVISED_125) $(BENCH_REVISION_GRADE_LOG)
	@test $(words $(BENCH_REVISION_RUNS_111)) -gt 0 && test $(words $(BENCH_REVISION_RUNS_125)) -gt 0 \
	  || { echo "no bench runs in $(BENCH_REVISION_DESIGN_111) or $(BENCH_REVISION_DESIGN_125)"; exit 1; }
	@for run in $(BENCH_REVISION_INDEXES_111); do \
	  locked=$(BENCH_REVISION_DIR)/locked_111/run_$$run; revised=$(BENCH_REVISION_DIR)/revised_111/run_$$run; \
	  $(call bench_lines,$$locked.log) > $$locked.lines; \
	  $(call bench_lines,$$revised.log) > $$revised.lines; \
	  grep "^FIGURE" $$locked.lines > $$locked.figures; \
	  grep "^FIGURE" $$revised.lines > $$revised.figures; \
	  cmp -s $$locked.figures $$revised.figures \
	    || { echo "run $$run at $(BENCH_REVISION_PERIOD_111) ns: the FIGURE lines differ from the locked files'"; \
	         diff $$locked.figures $$revised.figures; exit 1; }; \
	  cmp -s $$locked.lines $$revised.lines \
	    || { echo "run $$run at $(BENCH_REVISION_PERIOD_111) ns: the bench prints other lines than the locked files"; \
	         diff $$locked.lines $$revised.lines | head -n 20; exit 1; }; \
	done
	@cat $(BENCH_REVISION_DIR)/revised_111/run_*.figures | grep -q "^FIGURE" \
	  || { echo "no FIGURE line at $(BENCH_REVISION_PERIOD_111) ns"; exit 1; }
	@$(foreach run,$(BENCH_REVISION_INDEXES_111),echo "$(BENCH_REVISION_PERIOD_111) ns, $(call run_plusargs,$(BENCH_REVISION_RUNS_111),$(run)): \
	  $$(grep "^BENCH" $(BENCH_REVISION_DIR)/revised_111/run_$(run).log | tail -n 1), as the locked files";)
	@$(foreach run,$(BENCH_REVISION_INDEXES_125),echo "$(BENCH_REVISION_PERIOD_125) ns, $(call run_plusargs,$(BENCH_REVISION_RUNS_125),$(run)): \
	  $$(grep "^BENCH" $(BENCH_REVISION_DIR)/revised_125/run_$(run).log | tail -n 1)";)
	@echo "$(BENCH_REVISION_PERIOD_125) ns, $(BENCH_REVISION_GRADE_RUN): $$(grep "^BENCH" $(BENCH_REVISION_GRADE_LOG) | tail -n 1)"
	@grep -H "^FIGURE" $(BENCH_REVISION_REVISED_111) $(BENCH_REVISION_REVISED_125) $(BENCH_REVISION_GRADE_LOG)
	@$(call symbol_rate_met,$(BENCH_REVISION_GRADE_LOG))
	@echo "BENCH REVISION PASS: $(words $(BENCH_REVISION_RUNS_111)) runs at $(BENCH_REVISION_PERIOD_111) ns as the locked files," \
	  "$(words $(BENCH_REVISION_RUNS_125)) at $(BENCH_REVISION_PERIOD_125) ns and the grade's workload"

# BAD CASES
# The first design takes the dropout request into STATUS alone, so it maps, writes and streams
# through the dropout. A codeword can reach the bench while a discard window is open only through
# such a fault, since the symbol port must stay idle from STATUS bit 0 until the exit write. The
# revision must then fail a codeword that the locked files pass, because they mark the discard
# window's events unsure at each comparison made inside it. The second design drops the reciprocal's
# low six bits from the mapper's product. They are zero in RECIP_HI and RECIP_LO at 0.5 and 2 ns
# slots, so only the grade's 0.45 ns slots show the fault, and the workload at 0.5 ns slots passes.
BENCH_REVISION_BAD = $(BENCH_REVISION_DIR)/bad
BENCH_REVISION_DROPOUT_RUN = $(call run_plusargs,$(BENCH_REVISION_RUNS_111),$(call run_index,$(BENCH_REVISION_RUNS_111),+test=dropout))
BENCH_REVISION_WORKLOAD_RUN = $(call run_plusargs,$(BENCH_REVISION_RUNS_125),$(call run_index,$(BENCH_REVISION_RUNS_125),+test=workload~))
BENCH_REVISION_STATUS_ONLY = $(subst rtl/branch_control.sv,$(BENCH_REVISION_BAD)/branch_control.sv,$(DESIGN_FILES))
BENCH_REVISION_LOW_BITS = $(subst rtl/slot_mapper.sv,$(BENCH_REVISION_BAD)/slot_mapper.sv,$(DESIGN_FILES))
codeword_misses = awk '/ERROR codeword [0-9]+ \(tag/ { print $$5 }' $(1) | sort -u > $(2)

$(BENCH_REVISION_BAD)/branch_control.sv: tests/cases/dropout_status_only.sed rtl/branch_control.sv bench_revision_always
	@mkdir -p $(@D)
	sed -f tests/cases/dropout_status_only.sed rtl/branch_control.sv > $@
	@test $$(diff rtl/branch_control.sv $@ | grep -c "^>") -eq 2 \
	  || { echo "tests/cases/dropout_status_only.sed did not change the request's RUN branch and STATUS bit 0"; exit 1; }

$(BENCH_REVISION_BAD)/slot_mapper.sv: tests/cases/mapper_recip_low_bits.sed rtl/slot_mapper.sv bench_revision_always
	@mkdir -p $(@D)
	sed -f tests/cases/mapper_recip_low_bits.sed rtl/slot_mapper.sv > $@
	@test $$(diff rtl/slot_mapper.sv $@ | grep -c "^>") -eq 1 \
	  || { echo "tests/cases/mapper_recip_low_bits.sed did not change the product"; exit 1; }

$(BENCH_REVISION_BAD)/status_only_revised.log: $(BENCH_REVISION_DIR)/source.done $(BENCH_REVISION_BAD)/branch_control.sv
	$(call simulate_bad,$@,BENCH FAIL,$(KIT_MODELS) $(BENCH_REVISION_STATUS_ONLY) $(BENCH_REVISION_FILES) \
	  --top $(BENCH_REVISION_TOP) $(BENCH_REVISION_DROPOUT_RUN) +period_ns=$(BENCH_REVISION_PERIOD_111))

$(BENCH_REVISION_BAD)/status_only_locked.log: $(BENCH_REVISION_BAD)/branch_control.sv
	$(call simulate_bad,$@,BENCH FAIL,$(KIT_MODELS) $(BENCH_REVISION_STATUS_ONLY) $(BENCH_FILES) \
	  --top $(BENCH_REVISION_TOP) $(BENCH_REVISION_DROPOUT_RUN) +period_ns=$(BENCH_REVISION_PERIOD_111))

$(BENCH_REVISION_BAD)/low_bits_grade.log: $(BENCH_REVISION_DIR)/source.done $(BENCH_REVISION_BAD)/slot_mapper.sv
	$(call simulate_bad,$@,BENCH FAIL,$(KIT_MODELS) $(BENCH_REVISION_LOW_BITS) $(BENCH_REVISION_FILES) \
	  --top $(BENCH_REVISION_TOP) $(BENCH_REVISION_GRADE_RUN) +period_ns=$(BENCH_REVISION_PERIOD_125))

$(BENCH_REVISION_BAD)/low_bits_workload.log: $(BENCH_REVISION_DIR)/source.done $(BENCH_REVISION_BAD)/slot_mapper.sv
	$(call simulate,$@,BENCH PASS,$(KIT_MODELS) $(BENCH_REVISION_LOW_BITS) $(BENCH_REVISION_FILES) \
	  --top $(BENCH_REVISION_TOP) $(BENCH_REVISION_WORKLOAD_RUN) +period_ns=$(BENCH_REVISION_PERIOD_125))

bench_revision_bad: $(addprefix $(BENCH_REVISION_BAD)/,status_only_revised.log status_only_locked.log low_bits_grade.log \
                      low_bits_workload.log)
	@grep -q "ERROR .*dec_symbol_valid 1 in a dropout" $(BENCH_REVISION_BAD)/status_only_revised.log \
	  || { echo "the design that takes the dropout request into STATUS alone streamed nothing in a dropout"; exit 1; }
	@$(call codeword_misses,$(BENCH_REVISION_BAD)/status_only_revised.log,$(BENCH_REVISION_BAD)/status_only_revised.codewords)
	@$(call codeword_misses,$(BENCH_REVISION_BAD)/status_only_locked.log,$(BENCH_REVISION_BAD)/status_only_locked.codewords)
	@comm -23 $(BENCH_REVISION_BAD)/status_only_revised.codewords $(BENCH_REVISION_BAD)/status_only_locked.codewords \
	  > $(BENCH_REVISION_BAD)/status_only_new.codewords
	@test -s $(BENCH_REVISION_BAD)/status_only_new.codewords \
	  || { echo "the revision failed no codeword that the locked files passed on a design that streams through a dropout"; exit 1; }
	@for codeword in $$(cat $(BENCH_REVISION_BAD)/status_only_new.codewords); do \
	  grep -h "ERROR codeword $$codeword (tag" $(BENCH_REVISION_BAD)/status_only_revised.log; \
	  grep -h " ns codeword $$codeword tag" $(BENCH_REVISION_BAD)/status_only_locked.log | sed 's/^/locked files: /' | grep . \
	    || { echo "the locked files did not compare codeword $$codeword"; exit 1; }; \
	done
	@grep -q "ERROR codeword [0-9]* (tag [0-9]*) differs from the model" $(BENCH_REVISION_BAD)/low_bits_grade.log \
	  || { echo "the mapper without the reciprocal's low bits matched the model at the grade's slots"; exit 1; }
	@grep -h "ERROR codeword [0-9]* (tag [0-9]*) differs from the model" $(BENCH_REVISION_BAD)/low_bits_grade.log | head -n 2
	@grep -h "^FIGURE symbol_rate\|^BENCH" $(BENCH_REVISION_BAD)/low_bits_workload.log | sed 's/^/0.5 ns slots: /'
	@echo "BENCH REVISION BAD CASES FAILED AS THEY MUST"
