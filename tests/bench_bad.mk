# TESTBENCH BAD CASES
# The testbench's checks of the core period registers and of the decoder port's reset each meet the
# design change that they are written against, in a copy of the RTL, at both grades.
# The NCO that sets its measured flag at the start of the first measurement window ignores a
# correction of CORE_TICKS_HI inside that window, which the dropout run must fail in the corrected
# free run.
# CORE_TICKS_HI reset to the 8.0 ns period must fail the register run on its reset value.
# The decoder gate opened with the reset released instead of asserted lets the port registers keep
# their start values for one more clk_hi edge, but only from a start in which the decoder's reset
# synchronizer and gate enable flop are low. The register run therefore goes from many random starts,
# and the reset check must fire from at least one of them, while the RTL passes from every one.
# The corrected free run's own guard must fire where the 256 cycles pass before the free run starts,
# as with clk_hi at 3.0 ns on the RTL.
BENCH_BAD_DIR = $(VERIFY_DIR)/bench_bad
BENCH_BAD_DESIGNS = design.json designs/slot_sync_125.json
BENCH_BAD_TIMEOUT_S = 120
BENCH_BAD_STARTS = 64
BENCH_BAD_REGISTER_RUN = +test=registers +seed=1
BENCH_BAD_GUARD_PERIOD = 3.0

BENCH_BAD_BENCH = $(BENCH_BAD_DIR)/rtl/bench
BENCH_BAD_NCO = $(BENCH_BAD_DIR)/measured_early/symbol_nco.sv
BENCH_BAD_NCO_BENCH = $(BENCH_BAD_DIR)/measured_early/bench/bench
BENCH_BAD_REGISTERS = $(BENCH_BAD_DIR)/ticks_reset/register_file.sv
BENCH_BAD_REGISTERS_BENCH = $(BENCH_BAD_DIR)/ticks_reset/bench/bench
BENCH_BAD_GATE = $(BENCH_BAD_DIR)/gate_reset/decoder_gate_control.sv
BENCH_BAD_GATE_BENCH = $(BENCH_BAD_DIR)/gate_reset/bench/bench

BENCH_BAD_CORRECTION_ERROR = ERROR CORE_TICKS_HI corrected
BENCH_BAD_REGISTERS_ERROR = ERROR reset value of CORE_TICKS_HI
BENCH_BAD_GATE_ERROR = ERROR dec_symbol_valid . and dec_extrinsic_ready . at clk_hi edge
BENCH_BAD_GUARD_ERROR = past the 256-cycle estimate

# $(call bench_bad_program,DESIGN FILES)
define bench_bad_program
	@rm -f $@
	@mkdir -p $(@D)
	$(call build_bench,$(@D),slot_sync_tb,$(KIT_MODELS) $(1) $(BENCH_FILES)) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }
	@test -x $@ || { echo "no bench program $@"; exit 1; }
endef

# $(call bench_bad_run,PROGRAM,LOG,ARGUMENTS) leaves the run's exit status beside its log. A run
# passes on exit 0 with BENCH PASS as its last line before the simulator's report, so a crash or a
# time-out never passes.
bench_bad_run = timeout $(BENCH_BAD_TIMEOUT_S) $(1) $(3) > $(2) 2>&1; echo $$? > $(2).exit
bench_bad_passed = { test "$$(cat $(1).exit)" = 0 && test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" \
  && ! grep -q -e "BENCH FAIL" -e "$(SIMULATION_ERROR)" $(1); }

# $(call bench_bad_plusargs,DESIGN,TEST) prints the design file's plusargs of that test
bench_bad_plusargs = python3 -c "import json; print(next(p for p in json.load(open('$(1)'))['bench']['plusargs'] \
  if p.startswith('+test=$(2)')))"

.PHONY: bench_bad

# RTL COPIES
$(BENCH_BAD_NCO): tests/cases/core_ticks_measured_early.sed rtl/symbol_nco.sv
	@mkdir -p $(@D)
	sed -f tests/cases/core_ticks_measured_early.sed rtl/symbol_nco.sv > $@
	@test $$(diff rtl/symbol_nco.sv $@ | grep -c "^>") -eq 1 \
	  || { rm -f $@; echo "tests/cases/core_ticks_measured_early.sed did not add one line to the NCO"; exit 1; }

$(BENCH_BAD_REGISTERS): tests/cases/core_ticks_hi_reset.sed rtl/register_file.sv
	@mkdir -p $(@D)
	sed -f tests/cases/core_ticks_hi_reset.sed rtl/register_file.sv > $@
	@test $$(diff rtl/register_file.sv $@ | grep -c "^>") -eq 1 \
	  || { rm -f $@; echo "tests/cases/core_ticks_hi_reset.sed did not change the reset value"; exit 1; }

$(BENCH_BAD_GATE): tests/cases/decoder_gate_reset_inverted.sed rtl/decoder_gate_control.sv
	@mkdir -p $(@D)
	sed -f tests/cases/decoder_gate_reset_inverted.sed rtl/decoder_gate_control.sv > $@
	@test $$(diff rtl/decoder_gate_control.sv $@ | grep -c "^>") -eq 1 \
	  || { rm -f $@; echo "tests/cases/decoder_gate_reset_inverted.sed did not change the gate enable"; exit 1; }

# PROGRAMS
BENCH_BAD_INPUTS = $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $(SIMULATION_TOOL_FILES) tests/bench_bad.mk

$(BENCH_BAD_BENCH): $(BENCH_BAD_INPUTS)
	$(call bench_bad_program,$(DESIGN_FILES))

$(BENCH_BAD_NCO_BENCH): $(BENCH_BAD_NCO) $(BENCH_BAD_INPUTS)
	$(call bench_bad_program,$(subst rtl/symbol_nco.sv,$(BENCH_BAD_NCO),$(DESIGN_FILES)))

$(BENCH_BAD_REGISTERS_BENCH): $(BENCH_BAD_REGISTERS) $(BENCH_BAD_INPUTS)
	$(call bench_bad_program,$(subst rtl/register_file.sv,$(BENCH_BAD_REGISTERS),$(DESIGN_FILES)))

$(BENCH_BAD_GATE_BENCH): $(BENCH_BAD_GATE) $(BENCH_BAD_INPUTS)
	$(call bench_bad_program,$(subst rtl/decoder_gate_control.sv,$(BENCH_BAD_GATE),$(DESIGN_FILES)))

# RUNS
bench_bad: $(BENCH_BAD_BENCH) $(BENCH_BAD_NCO_BENCH) $(BENCH_BAD_REGISTERS_BENCH) $(BENCH_BAD_GATE_BENCH)
	@missed=0; rtl_failed=0; for design in $(BENCH_BAD_DESIGNS); do \
	  period=$$(python3 -c "import json; print(json.load(open('$$design'))['clocks'][0]['period_ns'])"); \
	  dropout=$$($(call bench_bad_plusargs,$$design,dropout)); \
	  folder=$(BENCH_BAD_DIR)/runs/$$period; rm -rf $$folder; mkdir -p $$folder; \
	  \
	  log=$$folder/measured_early.log; \
	  $(call bench_bad_run,$(BENCH_BAD_NCO_BENCH),$$log,$$dropout +period_ns=$$period); \
	  if ! $(call bench_bad_passed,$$log) && grep -q "$(BENCH_BAD_CORRECTION_ERROR)" $$log; then \
	    echo "$$period ns, measured flag set early: fails $$dropout"; grep -m 2 "$(BENCH_BAD_CORRECTION_ERROR)" $$log; \
	  else echo "$$period ns, measured flag set early: the corrected free run did not fail"; missed=1; fi; \
	  \
	  log=$$folder/ticks_reset.log; \
	  $(call bench_bad_run,$(BENCH_BAD_REGISTERS_BENCH),$$log,$(BENCH_BAD_REGISTER_RUN) +period_ns=$$period); \
	  if ! $(call bench_bad_passed,$$log) && grep -q "$(BENCH_BAD_REGISTERS_ERROR)" $$log; then \
	    echo "$$period ns, CORE_TICKS_HI reset to 3277: fails $(BENCH_BAD_REGISTER_RUN)"; grep -m 1 "$(BENCH_BAD_REGISTERS_ERROR)" $$log; \
	  else echo "$$period ns, CORE_TICKS_HI reset to 3277: the register run did not fail"; missed=1; fi; \
	  \
	  fired=0; clean=0; \
	  for start in $$(seq 1 $(BENCH_BAD_STARTS)); do \
	    log=$$folder/gate_reset_$$start.log; \
	    $(call bench_bad_run,$(BENCH_BAD_GATE_BENCH),$$log,$(BENCH_BAD_REGISTER_RUN) $(call RANDOM_START_ARGUMENTS,$$start) +period_ns=$$period); \
	    if ! $(call bench_bad_passed,$$log) && grep -q "$(BENCH_BAD_GATE_ERROR)" $$log; then fired=$$((fired + 1)); fi; \
	    log=$$folder/rtl_$$start.log; \
	    $(call bench_bad_run,$(BENCH_BAD_BENCH),$$log,$(BENCH_BAD_REGISTER_RUN) $(call RANDOM_START_ARGUMENTS,$$start) +period_ns=$$period); \
	    if $(call bench_bad_passed,$$log); then clean=$$((clean + 1)); \
	    else echo "$$period ns: the RTL fails from start $$start"; grep -m 3 "ERROR\|$(SIMULATION_ERROR)" $$log; fi; \
	  done; \
	  echo "$$period ns, decoder gate open with the reset released: the reset check fired from $$fired of $(BENCH_BAD_STARTS) random starts"; \
	  echo "$$period ns, RTL: $$clean of $(BENCH_BAD_STARTS) random starts passed"; \
	  test $$fired -gt 0 || missed=1; \
	  test $$clean -eq $(BENCH_BAD_STARTS) || rtl_failed=1; \
	done; \
	\
	log=$(BENCH_BAD_DIR)/runs/guard.log; dropout=$$($(call bench_bad_plusargs,design.json,dropout)); \
	$(call bench_bad_run,$(BENCH_BAD_BENCH),$$log,$$dropout +period_ns=$(BENCH_BAD_GUARD_PERIOD)); \
	if ! $(call bench_bad_passed,$$log) && grep -q "$(BENCH_BAD_GUARD_ERROR)" $$log; then \
	  echo "$(BENCH_BAD_GUARD_PERIOD) ns: the corrected free run's guard fires"; grep -m 1 "$(BENCH_BAD_GUARD_ERROR)" $$log; \
	else echo "$(BENCH_BAD_GUARD_PERIOD) ns: the corrected free run's guard did not fire"; missed=1; fi; \
	\
	if [ $$rtl_failed -ne 0 ]; then echo "the RTL fails the register run from a random start"; exit 1; fi; \
	if [ $$missed -ne 0 ]; then echo "a bad case of the testbench passed"; exit 1; fi; \
	echo "BENCH BAD CASES FAILED AS THEY MUST"
