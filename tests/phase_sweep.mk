# PHASE SWEEP AT THE 125 MHZ GRADE
# At 8.0 ns the locked testbench's latency probe puts its photons across the boundary of codewords 2
# and 3, and codeword 2 is compared with the model while the model still holds them in an open
# ambiguity window, so the run fails. Copies of the model and testbench that mark such held photons
# unsure must pass it at 8.0 ns, and the locked files must still fail it there for that reason.
PHASE_SWEEP_DIR = $(VERIFY_DIR)/phase_sweep
PHASE_SWEEP_COPIES = $(PHASE_SWEEP_DIR)/slot_sync_model.sv $(PHASE_SWEEP_DIR)/slot_sync_tb.sv
phase_sweep_run = $(KIT_MODELS) $(DESIGN_FILES) $(1) --top slot_sync_tb +test=phase_sweep +seed=1 +period_ns=8

.PHONY: phase_sweep_125 phase_sweep_125_bad

phase_sweep_125:
	@mkdir -p $(PHASE_SWEEP_DIR)
	sed -f tests/cases/model_open_window.sed model/slot_sync_model.sv > $(PHASE_SWEEP_DIR)/slot_sync_model.sv
	sed -f tests/cases/model_open_window.sed tb/slot_sync_tb.sv > $(PHASE_SWEEP_DIR)/slot_sync_tb.sv
	@grep -q "function void mark_open_pending" $(PHASE_SWEEP_DIR)/slot_sync_model.sv \
	  && grep -q "model.mark_open_pending();" $(PHASE_SWEEP_DIR)/slot_sync_tb.sv \
	  || { echo "tests/cases/model_open_window.sed did not change both files"; exit 1; }
	$(call simulate,$(PHASE_SWEEP_DIR)/open_window.log,BENCH PASS,$(call phase_sweep_run,$(PHASE_SWEEP_COPIES)))

phase_sweep_125_bad:
	$(call simulate_bad,$(PHASE_SWEEP_DIR)/locked.log,BENCH FAIL,$(call phase_sweep_run,$(BENCH_FILES)))
	@grep -h "differs from the model at" $(PHASE_SWEEP_DIR)/locked.log \
	  || { echo "the locked files failed phase_sweep at 8.0 ns for another reason"; exit 1; }
