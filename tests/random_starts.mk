# RANDOM START STATES
# The testbench's resets_domains run on the RTL from many random register states, with assertions on,
# at each grade's clk_hi period. The bench is built once and every start runs the same program. The
# ring's assertions must hold from every start, because they wait only for the core reset to act. The
# bad case lets the stream start on a buffer that is still being written, and the one-request
# assertion must then fire from every start.
RANDOM_START_DIR = $(VERIFY_DIR)/random_starts
RANDOM_STARTS = 80
RANDOM_STARTS_BAD = 8
RANDOM_START_JOBS = 2
RANDOM_START_TIMEOUT_S = 120
RANDOM_START_RUN = +test=resets_domains +seed=1
RANDOM_START_DESIGNS = design.json designs/slot_sync_125.json
RANDOM_START_PERIODS := $(foreach design,$(RANDOM_START_DESIGNS),$(shell python3 -c 'import json; \
  print(next(c["period_ns"] for c in json.load(open("$(design)"))["clocks"] if c["port"] == "clk_hi"))'))
RANDOM_START_BENCH = $(RANDOM_START_DIR)/bench/bench
RANDOM_START_BAD_RING = $(RANDOM_START_DIR)/bad/rtl/symbol_ring.sv
RANDOM_START_BAD_BENCH = $(RANDOM_START_DIR)/bad/bench/bench
RANDOM_START_ANCHOR_ERROR = ERROR NCO anchor [0-9]* ticks is not 16 periods behind the first event at [0-9]* ticks

# $(call random_start_bench,DESIGN FILES)
define random_start_bench
	@rm -f $@
	@mkdir -p $(@D)
	$(call build_bench,$(@D),slot_sync_tb,$(KIT_MODELS) $(1) $(BENCH_FILES)) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }
	@test -x $@ || { echo "no bench program $@"; exit 1; }
endef

# $(call random_start_sweep,BENCH,FOLDER,STARTS,MORE ARGUMENTS) runs starts 1 to STARTS at each period,
# and leaves each start's log and exit status in FOLDER/PERIOD.
define random_start_sweep
	@for period in $(RANDOM_START_PERIODS); do \
	  rm -rf $(2)/$$period; mkdir -p $(2)/$$period; \
	  seq 1 $(3) | xargs -P $(RANDOM_START_JOBS) -I{} sh -c \
	    'timeout $(RANDOM_START_TIMEOUT_S) $(1) $(RANDOM_START_RUN) $(call RANDOM_START_ARGUMENTS,{}) $(4) \
	      +period_ns='$$period' > $(2)/'$$period'/start_{}.log 2>&1; echo $$? > $(2)/'$$period'/start_{}.exit'; \
	done
endef

.PHONY: random_starts random_starts_bad

$(RANDOM_START_BENCH): $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $(SIMULATION_TOOL_FILES) tests/random_starts.mk
	$(call random_start_bench,$(DESIGN_FILES))

# A start passes on exit 0 with BENCH PASS and no failure or simulator error in its log. The run's
# anchor check fails by design under the signoff/pending row slot_sync*:bench:run/test=resets_domains*,
# so a start also passes when the run reached its end and its only errors are that anchor error and
# the BENCH FAIL that it causes. A start with no exit status, any other error, an assertion, a crash
# or a time-out fails.
random_starts: $(RANDOM_START_BENCH)
	$(call random_start_sweep,$(RANDOM_START_BENCH),$(RANDOM_START_DIR),$(RANDOM_STARTS))
	@status=0; for period in $(RANDOM_START_PERIODS); do \
	  folder=$(RANDOM_START_DIR)/$$period; passed=0; pending=0; failed=""; \
	  for start in $$(seq 1 $(RANDOM_STARTS)); do \
	    log=$$folder/start_$$start.log; exit_status=$$(cat $$folder/start_$$start.exit 2>/dev/null); \
	    anchors=$$(grep -c "$(RANDOM_START_ANCHOR_ERROR)" $$log); \
	    if [ "$$exit_status" = 0 ] && grep -q "BENCH PASS" $$log \
	        && ! grep -q -e "ERROR" -e "BENCH FAIL" -e "$(SIMULATION_ERROR)" $$log; then \
	      passed=$$((passed + 1)); \
	    elif [ "$$exit_status" = 1 ] && [ "$$anchors" -gt 0 ] && grep -q -x "$$anchors errors" $$log \
	        && [ "$$(grep -c "ERROR" $$log)" = "$$anchors" ] && [ "$$(grep -c "FAIL" $$log)" = 1 ] \
	        && [ "$$(grep -c "$(SIMULATION_ERROR)" $$log)" = 2 ] \
	        && grep -q "$(SIMULATION_ERROR): .*finish_bench: BENCH FAIL$$" $$log \
	        && grep -q "$(SIMULATION_ERROR): tb/slot_sync_tb.sv:[0-9]*: Verilog \$$stop$$" $$log; then \
	      passed=$$((passed + 1)); pending=$$((pending + 1)); \
	    else failed="$$failed $$start"; fi; \
	  done; \
	  echo "random starts at $$period ns: $$passed of $(RANDOM_STARTS) passed, $$pending of them with only the listed anchor error"; \
	  if [ -n "$$failed" ]; then echo "random starts at $$period ns failed:$$failed (logs in $$folder)"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "RANDOM STARTS FAIL"; exit 1; fi; \
	echo "RANDOM STARTS PASS"

$(RANDOM_START_BAD_RING): tests/cases/ring_stream_while_writing.sed rtl/symbol_ring.sv
	@mkdir -p $(@D)
	sed -f tests/cases/ring_stream_while_writing.sed rtl/symbol_ring.sv > $@
	@! cmp -s rtl/symbol_ring.sv $@ || { rm -f $@; echo "tests/cases/ring_stream_while_writing.sed changed nothing"; exit 1; }

$(RANDOM_START_BAD_BENCH): $(RANDOM_START_BAD_RING) $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $(SIMULATION_TOOL_FILES) \
                          tests/random_starts.mk
	$(call random_start_bench,$(subst rtl/symbol_ring.sv,$(RANDOM_START_BAD_RING),$(DESIGN_FILES)))

# The ring SRAM's idle-cycle assertion fires a few core cycles before the one-request assertion, so the
# bad runs raise the error limit to let the run reach it.
random_starts_bad: $(RANDOM_START_BAD_BENCH)
	$(call random_start_sweep,$(RANDOM_START_BAD_BENCH),$(RANDOM_START_DIR)/bad,$(RANDOM_STARTS_BAD),$(call ERROR_LIMIT_ARGUMENTS,1000))
	@status=0; for period in $(RANDOM_START_PERIODS); do \
	  folder=$(RANDOM_START_DIR)/bad/$$period; fired=0; missed=""; \
	  for start in $$(seq 1 $(RANDOM_STARTS_BAD)); do \
	    exit_status=$$(cat $$folder/start_$$start.exit 2>/dev/null); \
	    if [ -n "$$exit_status" ] && [ "$$exit_status" != 0 ] && grep -q "$(RING_REQUEST_ASSERTION)" $$folder/start_$$start.log; then \
	      fired=$$((fired + 1)); else missed="$$missed $$start"; fi; \
	  done; \
	  echo "random starts at $$period ns with the stream on a buffer being written: one_request fired in $$fired of $(RANDOM_STARTS_BAD)"; \
	  if [ -n "$$missed" ]; then echo "one_request did not fire from starts$$missed at $$period ns (logs in $$folder)"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "the random start sweep passed its bad case"; exit 1; fi; \
	echo "RANDOM STARTS BAD CASE FAILED AS IT MUST"
