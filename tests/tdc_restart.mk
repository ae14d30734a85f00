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
# catch_up: traffic on every lane until clk_hi has been measured, then a tdc_rst_n through which lane 0
#   holds one event, 19 to 20 cycles old when taken, and idle lanes past the settling cycles, so that
#   TDC time catches up while valid. About 5 us later a tdc_rst_n in a dropout leaves the lanes idle
#   for 30 us. Through the free run and after it, NCO_TIME and NCO_SYMBOL must keep the grid, count
#   and position read after the first reset, and the base must hold its place against the front end.
#   The events after the dropout must land in their slots.
# catch_up_late: as catch_up with the first event after the first tdc_rst_n 8 cycles late.
# catch_up_low, catch_up_late_low: both at clk_lo with 40 ns symbols and the lanes idle for 120 us.
#   The held event is 23 to 25 cycles old there, as the handshake takes longer at clk_lo.
TDC_RESTART_DIR = $(VERIFY_DIR)/tdc_restart
TDC_RESTART_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/tdc_restart_tb.sv --top tdc_restart_tb
TDC_RESTART_RUNS = held:+run=held \
                   held_dropout:+run=held+dropout=1 \
                   long_hold:+run=long_hold \
                   idle:+run=idle \
                   spread:+run=spread+period_ns=8+symbol_ps=9000 \
                   spread_dropout:+run=spread+dropout=1+period_ns=8+symbol_ps=9000 \
                   catch_up:+run=catch_up \
                   catch_up_late:+run=catch_up+first_late=8 \
                   catch_up_low:+run=catch_up+rate=low \
                   catch_up_late_low:+run=catch_up+first_late=8+rate=low
TDC_RESTART_BAD_RUNS = $(filter held:% held_dropout:% idle:%,$(TDC_RESTART_RUNS))
TDC_RESTART_BAD = $(TDC_RESTART_DIR)/bad/tdc_time.sv
TDC_RESTART_SATURATED_BAD = $(TDC_RESTART_DIR)/bad_saturated/tdc_time.sv
TDC_RESTART_CATCH_UP_BAD = $(TDC_RESTART_DIR)/bad_catch_up/symbol_nco.sv
TDC_RESTART_CATCH_UP_RUNS = $(filter catch_up%,$(TDC_RESTART_RUNS))

# $(call tdc_restart_arguments,RUN)
tdc_restart_arguments = $(subst +, +,$(word 2,$(subst :, ,$(1))))

.PHONY: tdc_restart tdc_restart_bad

tdc_restart:
	$(foreach item,$(TDC_RESTART_RUNS),$(call simulate,$(TDC_RESTART_DIR)/$(word 1,$(subst :, ,$(item))).log,TDC RESTART PASS,$(TDC_RESTART_BENCH) +seed=1 $(call tdc_restart_arguments,$(item))))
	@grep -H "first events taken\|RING_LATE\|free run:" $(foreach item,$(TDC_RESTART_RUNS),$(TDC_RESTART_DIR)/$(word 1,$(subst :, ,$(item))).log)

# The first bad case puts back the count that loads the first event's coarse time plus one and
# never moves, with TDC time valid the cycle after the load. The held and idle runs must then fail
# on RING_LATE or the codewords. The spread runs pass on it too, since a lag of 8 cycles still leaves
# fresh events inside the window, and they are left out here.
# The second bad case saturates a lead at 254 in place of 255. The long_hold run must then fail on
# the count, because the next events close the lead before TDC time is valid and neither RING_LATE
# nor the codewords change.
# The third bad case measures the core period on TDC time again, so that its moves count as elapsed
# core time. Every catch_up run must then fail on the free run.
# $(call tdc_restart_bad_run,RUN,BAD_FILE,LOG_PREFIX,ERROR_PATTERN), BAD_FILE named as the RTL file it replaces
define tdc_restart_bad_run
	$(call simulate_bad,$(TDC_RESTART_DIR)/$(3)$(word 1,$(subst :, ,$(1))).log,TDC RESTART FAIL,$(subst rtl/$(notdir $(2)),$(2),$(TDC_RESTART_BENCH)) +seed=1 $(call tdc_restart_arguments,$(1)))
	@grep -q "ERROR .*\($(4)\)" $(TDC_RESTART_DIR)/$(3)$(word 1,$(subst :, ,$(1))).log \
	  || { echo "$(2) kept the checks of $(word 1,$(subst :, ,$(1))) passing"; exit 1; }

endef

tdc_restart_bad:
	@mkdir -p $(dir $(TDC_RESTART_BAD)) $(dir $(TDC_RESTART_SATURATED_BAD)) $(dir $(TDC_RESTART_CATCH_UP_BAD))
	sed -f tests/cases/tdc_restart_first_event.sed rtl/tdc_time.sv > $(TDC_RESTART_BAD)
	@grep -q "assign step = 8'd0;" $(TDC_RESTART_BAD) && grep -q "time_valid <= loaded;" $(TDC_RESTART_BAD) \
	  || { echo "tests/cases/tdc_restart_first_event.sed did not restore the first event's count"; exit 1; }
	sed -f tests/cases/tdc_restart_saturated_lead.sed rtl/tdc_time.sv > $(TDC_RESTART_SATURATED_BAD)
	@grep -q "lane_lead\[n\] = 8'hfe;" $(TDC_RESTART_SATURATED_BAD) \
	  || { echo "tests/cases/tdc_restart_saturated_lead.sed did not change the saturated lead"; exit 1; }
	$(foreach item,$(TDC_RESTART_BAD_RUNS),$(call tdc_restart_bad_run,$(item),$(TDC_RESTART_BAD),bad_,RING_LATE grew\|lack their code))
	$(call tdc_restart_bad_run,long_hold:+run=long_hold,$(TDC_RESTART_SATURATED_BAD),bad_saturated_,TDC time count)
	sed -f tests/cases/tdc_restart_catch_up.sed rtl/symbol_nco.sv > $(TDC_RESTART_CATCH_UP_BAD)
	@test $$(grep -c "16'(now)" $(TDC_RESTART_CATCH_UP_BAD)) -eq 2 \
	  || { echo "tests/cases/tdc_restart_catch_up.sed did not put back the measurement on TDC time"; exit 1; }
	$(foreach item,$(TDC_RESTART_CATCH_UP_RUNS),$(call tdc_restart_bad_run,$(item),$(TDC_RESTART_CATCH_UP_BAD),bad_catch_up_,free run))
	@grep -h "ERROR .*\(RING_LATE grew\|lack their code\)" \
	  $(foreach item,$(TDC_RESTART_BAD_RUNS),$(TDC_RESTART_DIR)/bad_$(word 1,$(subst :, ,$(item))).log)
	@grep -h "ERROR .*TDC time count" $(TDC_RESTART_DIR)/bad_saturated_long_hold.log
	@grep -h -m 2 "ERROR .*free run" $(foreach item,$(TDC_RESTART_CATCH_UP_RUNS),$(TDC_RESTART_DIR)/bad_catch_up_$(word 1,$(subst :, ,$(item))).log)
	@echo "TDC RESTART BAD CASE FAILED AS IT MUST"
