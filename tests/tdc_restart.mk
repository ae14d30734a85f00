# TDC TIME AFTER A RESTART
# TDC time must keep up with the freshest events after power-up and after a tdc_rst_n, whatever the
# age of the first event taken. Each run checks RING_LATE over the reset, which may grow by at most
# 16 for the events around it, every event taken after it in the data slots of two whole codewords,
# and the count itself, cycle by cycle against the rule followed from the events taken.
# held: every lane offers an event in every cycle and keeps it offered through a tdc_rst_n of
#   100 ns, so that the first events taken are about 20 to 26 cycles old. Also inside a dropout.
# long_hold: as held with a tdc_rst_n of 5 us, so that the first events taken are over 500 cycles
#   old and the next fresh event leads the count by more than 255 cycles.
# idle: the lanes are idle before the tdc_rst_n and one event, 13 cycles old when taken, comes first.
# spread: the 125 MHz grade's clk_hi with 0.45 ns slots. After power-up and after a tdc_rst_n, and
#   inside a dropout, the first event of each lane is 8 cycles old, and later ones 0 to 8.
TDC_RESTART_DIR = $(VERIFY_DIR)/tdc_restart
TDC_RESTART_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/tdc_restart_tb.sv --top tdc_restart_tb
TDC_RESTART_RUNS = held:+run=held \
                   held_dropout:+run=held+dropout=1 \
                   long_hold:+run=long_hold \
                   idle:+run=idle \
                   spread:+run=spread+period_ns=8+symbol_ps=9000 \
                   spread_dropout:+run=spread+dropout=1+period_ns=8+symbol_ps=9000
TDC_RESTART_BAD_RUNS = $(filter held:% held_dropout:% idle:%,$(TDC_RESTART_RUNS))
TDC_RESTART_BAD = $(TDC_RESTART_DIR)/bad/tdc_time.sv
TDC_RESTART_SATURATED_BAD = $(TDC_RESTART_DIR)/bad_saturated/tdc_time.sv

# $(call tdc_restart_arguments,RUN)
tdc_restart_arguments = $(subst +, +,$(word 2,$(subst :, ,$(1))))

.PHONY: tdc_restart tdc_restart_bad

tdc_restart:
	$(foreach item,$(TDC_RESTART_RUNS),$(call simulate,$(TDC_RESTART_DIR)/$(word 1,$(subst :, ,$(item))).log,TDC RESTART PASS,$(TDC_RESTART_BENCH) +seed=1 $(call tdc_restart_arguments,$(item))))
	@grep -H "first events taken\|RING_LATE" $(foreach item,$(TDC_RESTART_RUNS),$(TDC_RESTART_DIR)/$(word 1,$(subst :, ,$(item))).log)

# The first bad case puts back the count that loads the first event's coarse time plus one and
# never moves, with TDC time valid the cycle after the load. The held and idle runs must then fail
# on RING_LATE or the codewords. The spread runs pass on it too, since a lag of 8 cycles still leaves
# fresh events inside the window, and they are left out here.
# The second bad case saturates a lead at 254 in place of 255. The long_hold run must then fail on
# the count, because the next events close the lead before TDC time is valid and neither RING_LATE
# nor the codewords change.
# $(call tdc_restart_bad_run,RUN,BAD_FILE,LOG_PREFIX,ERROR_PATTERN)
define tdc_restart_bad_run
	$(call simulate_bad,$(TDC_RESTART_DIR)/$(3)$(word 1,$(subst :, ,$(1))).log,TDC RESTART FAIL,$(subst rtl/tdc_time.sv,$(2),$(TDC_RESTART_BENCH)) +seed=1 $(call tdc_restart_arguments,$(1)))
	@grep -q "ERROR .*\($(4)\)" $(TDC_RESTART_DIR)/$(3)$(word 1,$(subst :, ,$(1))).log \
	  || { echo "$(2) kept the checks of $(word 1,$(subst :, ,$(1))) passing"; exit 1; }

endef

tdc_restart_bad:
	@mkdir -p $(dir $(TDC_RESTART_BAD)) $(dir $(TDC_RESTART_SATURATED_BAD))
	sed -f tests/cases/tdc_restart_first_event.sed rtl/tdc_time.sv > $(TDC_RESTART_BAD)
	@grep -q "assign step = 8'd0;" $(TDC_RESTART_BAD) && grep -q "time_valid <= loaded;" $(TDC_RESTART_BAD) \
	  || { echo "tests/cases/tdc_restart_first_event.sed did not restore the first event's count"; exit 1; }
	sed -f tests/cases/tdc_restart_saturated_lead.sed rtl/tdc_time.sv > $(TDC_RESTART_SATURATED_BAD)
	@grep -q "lane_lead\[n\] = 8'hfe;" $(TDC_RESTART_SATURATED_BAD) \
	  || { echo "tests/cases/tdc_restart_saturated_lead.sed did not change the saturated lead"; exit 1; }
	$(foreach item,$(TDC_RESTART_BAD_RUNS),$(call tdc_restart_bad_run,$(item),$(TDC_RESTART_BAD),bad_,RING_LATE grew\|lack their code))
	$(call tdc_restart_bad_run,long_hold:+run=long_hold,$(TDC_RESTART_SATURATED_BAD),bad_saturated_,TDC time count)
	@grep -h "ERROR .*\(RING_LATE grew\|lack their code\)" \
	  $(foreach item,$(TDC_RESTART_BAD_RUNS),$(TDC_RESTART_DIR)/bad_$(word 1,$(subst :, ,$(item))).log)
	@grep -h "ERROR .*TDC time count" $(TDC_RESTART_DIR)/bad_saturated_long_hold.log
	@echo "TDC RESTART BAD CASE FAILED AS IT MUST"
