# TESTBENCH REVISION
# The next revision of the locked testbench and model stands as a patch on copies of them. The copies
# are built once into a program, which runs every bench run of both design files on the RTL, with the
# run's plusargs and its first clock's period added last, as the sign-off runs them. Every run must
# pass, and each grade's runs together must stay within the bench's time budget.
BENCH_REVISION_DIR = $(VERIFY_DIR)/bench_revision
BENCH_REVISION_PATCH = tests/cases/testbench_revision.patch
BENCH_REVISION_SOURCE = $(BENCH_REVISION_DIR)/source
BENCH_REVISION_FILES = $(addprefix $(BENCH_REVISION_SOURCE)/,$(BENCH_FILES))
BENCH_REVISION_DESIGNS = design.json designs/slot_sync_125.json
BENCH_REVISION_BUDGET_S = 40
BENCH_REVISION_TIMEOUT_S = 120
BENCH_REVISION_BENCH = $(BENCH_REVISION_DIR)/bench/bench

# $(call bench_revision_program,DESIGN FILES,BENCH FILES)
define bench_revision_program
	@rm -f $@
	@mkdir -p $(@D)
	$(call build_bench,$(@D),slot_sync_tb,$(KIT_MODELS) $(1) $(2)) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }
	@test -x $@ || { echo "no bench program $@"; exit 1; }
endef

# $(call bench_revision_run,PROGRAM,LOG,ARGUMENTS) runs one bench run and leaves its exit status and
# wall time in milliseconds beside the log. A run passes on exit 0 with BENCH PASS as its last line before the simulator's report.
define bench_revision_run
	mkdir -p $$(dirname $(2)); start=$$(date +%s%N); \
	timeout $(BENCH_REVISION_TIMEOUT_S) $(1) $(3) > $(2) 2>&1; echo $$? > $(2).exit; \
	echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(2).ms
endef
bench_revision_passed = { test "$$(cat $(1).exit)" = 0 && test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" \
  && ! grep -q -e "BENCH FAIL" -e "$(SIMULATION_ERROR)" $(1); }

.PHONY: bench_revision bench_revision_bad bench_revision_always

bench_revision_always:

# COPIES
$(BENCH_REVISION_DIR)/source.done: $(BENCH_REVISION_PATCH) $(BENCH_FILES) tests/bench_revision.mk
	@rm -rf $(BENCH_REVISION_SOURCE)
	@mkdir -p $(sort $(dir $(BENCH_REVISION_FILES)))
	@for file in $(BENCH_FILES); do cp $$file $(BENCH_REVISION_SOURCE)/$$file; done
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BENCH_REVISION_SOURCE) < $(BENCH_REVISION_PATCH) \
	  || { echo "$(BENCH_REVISION_PATCH) does not apply to $(BENCH_FILES)"; exit 1; }
	@changed=0; for file in $(BENCH_FILES); do cmp -s $$file $(BENCH_REVISION_SOURCE)/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "$(BENCH_REVISION_PATCH) changes nothing"; exit 1; }
	@touch $@

$(BENCH_REVISION_BENCH): $(BENCH_REVISION_DIR)/source.done $(KIT_MODELS) $(DESIGN_FILES) $(SIMULATION_TOOL_FILES)
	$(call bench_revision_program,$(DESIGN_FILES),$(BENCH_REVISION_FILES))

# RUNS
bench_revision: $(BENCH_REVISION_BENCH)
	@status=0; for design in $(BENCH_REVISION_DESIGNS); do \
	  period=$$(python3 -c "import json; print(json.load(open('$$design'))['clocks'][0]['period_ns'])"); \
	  folder=$(BENCH_REVISION_DIR)/runs/$$period; rm -rf $$folder; mkdir -p $$folder; \
	  runs=$$(python3 -c "import json; print(len(json.load(open('$$design'))['bench']['plusargs']))"); \
	  test "$$runs" -gt 0 || { echo "no bench runs in $$design"; exit 1; }; \
	  total=0; passed=0; \
	  for run in $$(seq 1 $$runs); do \
	    arguments=$$(python3 -c "import json; print(json.load(open('$$design'))['bench']['plusargs'][$$run - 1])"); \
	    log=$$folder/run_$$run.log; \
	    $(call bench_revision_run,$(BENCH_REVISION_BENCH),$$log,$$arguments +period_ns=$$period); \
	    ms=$$(cat $$log.ms); total=$$((total + ms)); \
	    if $(call bench_revision_passed,$$log); then verdict=passed; passed=$$((passed + 1)); else verdict=FAILED; status=1; fi; \
	    printf "%s ns, %s: %s in %d.%03d s\n" $$period "$$arguments" $$verdict $$((ms / 1000)) $$((ms % 1000)); \
	    if [ $$verdict = FAILED ]; then grep -m 5 "ERROR\|$(SIMULATION_ERROR)" $$log; fi; \
	  done; \
	  printf "%s ns: %d of %d runs passed in %d.%03d s (budget %d s)\n" $$period $$passed $$runs $$((total / 1000)) $$((total % 1000)) $(BENCH_REVISION_BUDGET_S); \
	  if [ $$total -gt $$(( $(BENCH_REVISION_BUDGET_S) * 1000 )) ]; then echo "$$period ns: the runs take longer than the budget"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "BENCH REVISION FAIL"; exit 1; fi; \
	echo "BENCH REVISION PASS"

# BAD CASES
# Each new check meets the design change that it is written against, in a copy of the RTL.
# The first sets the NCO's measured flag at the start of the first measurement window, so that a
# correction of CORE_TICKS_HI inside that window is ignored. The dropout run of the revision must fail
# it at both grades in the corrected free run, where the locked files pass it.
# The second resets CORE_TICKS_HI to the 8.0 ns period, which the register run of the revision must
# fail at both grades, where the locked files do not read the register.
# The corrected free run's own guard must fire where the 256 cycles pass before the free run starts,
# as with clk_hi at 3.0 ns on the RTL.
# The third opens the decoder gate with the reset released instead of asserted. From a start in
# which the decoder's reset synchronizer and gate enable flop are low, the port registers then keep
# their start values for one more clk_hi edge. Only some random starts show it, so the register run
# goes from many starts, and the new check must fire from at least one at each grade, while the RTL
# passes from every one of them.
BENCH_REVISION_BAD = $(BENCH_REVISION_DIR)/bad
BENCH_REVISION_STARTS = 64
BENCH_REVISION_START_RUN = +test=registers +seed=1
BENCH_REVISION_NCO = $(BENCH_REVISION_BAD)/measured_early/symbol_nco.sv
BENCH_REVISION_REGISTERS = $(BENCH_REVISION_BAD)/ticks_reset/register_file.sv
BENCH_REVISION_REGISTERS_BENCH = $(BENCH_REVISION_BAD)/ticks_reset/bench/bench
BENCH_REVISION_GATE = $(BENCH_REVISION_BAD)/gate_reset/decoder_gate_control.sv
BENCH_REVISION_NCO_BENCH = $(BENCH_REVISION_BAD)/measured_early/bench/bench
BENCH_REVISION_NCO_LOCKED_BENCH = $(BENCH_REVISION_BAD)/measured_early/locked/bench
BENCH_REVISION_GATE_BENCH = $(BENCH_REVISION_BAD)/gate_reset/bench/bench
BENCH_REVISION_CORRECTION_ERROR = ERROR CORE_TICKS_HI corrected
BENCH_REVISION_REGISTERS_ERROR = ERROR reset value of CORE_TICKS_HI
BENCH_REVISION_REGISTER_RUN = +test=registers +seed=1
BENCH_REVISION_GUARD_ERROR = past the 256-cycle estimate
BENCH_REVISION_GUARD_PERIOD = 3.0
BENCH_REVISION_GATE_ERROR = ERROR dec_symbol_valid . and dec_extrinsic_ready . at clk_hi edge

$(BENCH_REVISION_NCO): tests/cases/core_ticks_measured_early.sed rtl/symbol_nco.sv
	@mkdir -p $(@D)
	sed -f tests/cases/core_ticks_measured_early.sed rtl/symbol_nco.sv > $@
	@test $$(diff rtl/symbol_nco.sv $@ | grep -c "^>") -eq 1 \
	  || { echo "tests/cases/core_ticks_measured_early.sed did not add one line to the NCO"; exit 1; }

$(BENCH_REVISION_REGISTERS): tests/cases/core_ticks_hi_reset.sed rtl/register_file.sv
	@mkdir -p $(@D)
	sed -f tests/cases/core_ticks_hi_reset.sed rtl/register_file.sv > $@
	@test $$(diff rtl/register_file.sv $@ | grep -c "^>") -eq 1 \
	  || { echo "tests/cases/core_ticks_hi_reset.sed did not change the reset value"; exit 1; }

$(BENCH_REVISION_GATE): tests/cases/decoder_gate_reset_inverted.sed rtl/decoder_gate_control.sv
	@mkdir -p $(@D)
	sed -f tests/cases/decoder_gate_reset_inverted.sed rtl/decoder_gate_control.sv > $@
	@test $$(diff rtl/decoder_gate_control.sv $@ | grep -c "^>") -eq 1 \
	  || { echo "tests/cases/decoder_gate_reset_inverted.sed did not change the gate enable"; exit 1; }

$(BENCH_REVISION_NCO_BENCH): $(BENCH_REVISION_NCO) $(BENCH_REVISION_DIR)/source.done $(KIT_MODELS) $(DESIGN_FILES) $(SIMULATION_TOOL_FILES)
	$(call bench_revision_program,$(subst rtl/symbol_nco.sv,$(BENCH_REVISION_NCO),$(DESIGN_FILES)),$(BENCH_REVISION_FILES))

$(BENCH_REVISION_NCO_LOCKED_BENCH): $(BENCH_REVISION_NCO) $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $(SIMULATION_TOOL_FILES)
	$(call bench_revision_program,$(subst rtl/symbol_nco.sv,$(BENCH_REVISION_NCO),$(DESIGN_FILES)),$(BENCH_FILES))

$(BENCH_REVISION_REGISTERS_BENCH): $(BENCH_REVISION_REGISTERS) $(BENCH_REVISION_DIR)/source.done $(KIT_MODELS) $(DESIGN_FILES) $(SIMULATION_TOOL_FILES)
	$(call bench_revision_program,$(subst rtl/register_file.sv,$(BENCH_REVISION_REGISTERS),$(DESIGN_FILES)),$(BENCH_REVISION_FILES))

$(BENCH_REVISION_GATE_BENCH): $(BENCH_REVISION_GATE) $(BENCH_REVISION_DIR)/source.done $(KIT_MODELS) $(DESIGN_FILES) $(SIMULATION_TOOL_FILES)
	$(call bench_revision_program,$(subst rtl/decoder_gate_control.sv,$(BENCH_REVISION_GATE),$(DESIGN_FILES)),$(BENCH_REVISION_FILES))

bench_revision_bad: $(BENCH_REVISION_BENCH) $(BENCH_REVISION_NCO_BENCH) $(BENCH_REVISION_NCO_LOCKED_BENCH) \
                    $(BENCH_REVISION_REGISTERS_BENCH) $(BENCH_REVISION_GATE_BENCH)
	@status=0; for design in $(BENCH_REVISION_DESIGNS); do \
	  period=$$(python3 -c "import json; print(json.load(open('$$design'))['clocks'][0]['period_ns'])"); \
	  dropout=$$(python3 -c "import json; print(next(p for p in json.load(open('$$design'))['bench']['plusargs'] if p.startswith('+test=dropout')))"); \
	  folder=$(BENCH_REVISION_BAD)/runs/$$period; rm -rf $$folder; mkdir -p $$folder; \
	  log=$$folder/measured_early.log; \
	  $(call bench_revision_run,$(BENCH_REVISION_NCO_BENCH),$$log,$$dropout +period_ns=$$period); \
	  if ! $(call bench_revision_passed,$$log) && grep -q "$(BENCH_REVISION_CORRECTION_ERROR)" $$log; then \
	    echo "$$period ns, measured flag set early: the revision fails $$dropout"; grep -m 2 "$(BENCH_REVISION_CORRECTION_ERROR)" $$log; \
	  else echo "$$period ns, measured flag set early: the revision did not fail the corrected free run"; status=1; fi; \
	  log=$$folder/measured_early_locked.log; \
	  $(call bench_revision_run,$(BENCH_REVISION_NCO_LOCKED_BENCH),$$log,$$dropout +period_ns=$$period); \
	  if $(call bench_revision_passed,$$log); then echo "$$period ns, measured flag set early: the locked files pass it"; \
	  else echo "$$period ns, measured flag set early: the locked files fail it too"; fi; \
	  log=$$folder/ticks_reset.log; \
	  $(call bench_revision_run,$(BENCH_REVISION_REGISTERS_BENCH),$$log,$(BENCH_REVISION_REGISTER_RUN) +period_ns=$$period); \
	  if ! $(call bench_revision_passed,$$log) && grep -q "$(BENCH_REVISION_REGISTERS_ERROR)" $$log; then \
	    echo "$$period ns, CORE_TICKS_HI reset to 3277: the revision fails $(BENCH_REVISION_REGISTER_RUN)"; grep -m 1 "$(BENCH_REVISION_REGISTERS_ERROR)" $$log; \
	  else echo "$$period ns, CORE_TICKS_HI reset to 3277: the revision did not fail the register run"; status=1; fi; \
	  fired=0; clean=0; \
	  for number in $$(seq 1 $(BENCH_REVISION_STARTS)); do \
	    log=$$folder/gate_reset_$$number.log; \
	    $(call bench_revision_run,$(BENCH_REVISION_GATE_BENCH),$$log,$(BENCH_REVISION_START_RUN) $(call RANDOM_START_ARGUMENTS,$$number) +period_ns=$$period); \
	    if ! $(call bench_revision_passed,$$log) && grep -q "$(BENCH_REVISION_GATE_ERROR)" $$log; then fired=$$((fired + 1)); fi; \
	    log=$$folder/rtl_$$number.log; \
	    $(call bench_revision_run,$(BENCH_REVISION_BENCH),$$log,$(BENCH_REVISION_START_RUN) $(call RANDOM_START_ARGUMENTS,$$number) +period_ns=$$period); \
	    if $(call bench_revision_passed,$$log); then clean=$$((clean + 1)); else echo "$$period ns: the RTL fails from start $$number"; grep -m 3 ERROR $$log; fi; \
	  done; \
	  echo "$$period ns, decoder gate open with the reset released: the new check fired from $$fired of $(BENCH_REVISION_STARTS) random starts"; \
	  echo "$$period ns, RTL: $$clean of $(BENCH_REVISION_STARTS) random starts passed"; \
	  test $$fired -gt 0 || status=1; \
	  test $$clean -eq $(BENCH_REVISION_STARTS) || status=2; \
	done; \
	log=$(BENCH_REVISION_BAD)/runs/guard.log; dropout="$$(python3 -c "import json; print(next(p for p in json.load(open('design.json'))['bench']['plusargs'] if p.startswith('+test=dropout')))")"; \
	$(call bench_revision_run,$(BENCH_REVISION_BENCH),$$log,$$dropout +period_ns=$(BENCH_REVISION_GUARD_PERIOD)); \
	if grep -q "$(BENCH_REVISION_GUARD_ERROR)" $$log; then \
	  echo "$(BENCH_REVISION_GUARD_PERIOD) ns: the corrected free run's guard fires"; grep -m 1 "$(BENCH_REVISION_GUARD_ERROR)" $$log; \
	else echo "$(BENCH_REVISION_GUARD_PERIOD) ns: the corrected free run's guard did not fire"; status=1; fi; \
	if [ $$status -eq 2 ]; then echo "the revision fails the RTL from a random start"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "a bad case of the revision passed"; exit 1; fi; \
	echo "BENCH REVISION BAD CASES FAILED AS THEY MUST"
