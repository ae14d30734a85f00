# LOOP RATE PATH
# The stream has one photon in the data slot of 90% of symbols with 0.2 slot of uniform jitter, and
# the decoder answers each codeword at once with the true slot's posterior. At the recommended KP 18
# and KI 17 the rate offset is a step of 1 ppm from the start, the photons 12 ticks off on the side
# that the drift widens, or 5 ppm reached over 64 codewords. One run takes the 1 ppm step in
# low-rate mode at KP 16 and KI 15, 48 ticks off. Every photon must stay in its slot, and the last
# four codewords must show no standing phase error. The limit runs drive P_adj at KI 0 to each of
# its limits and across rate switches there, and NCO_PERIOD must read the exact words.
LOOP_RATE_DIR = $(VERIFY_DIR)/loop_rate
LOOP_RATE_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/loop_rate_tb.sv --top loop_rate_tb
LOOP_RATE_STEP = +codewords=30
LOOP_RATE_RAMP = +ramp_codewords=64 +codewords=88
LOOP_RATE_LIMIT = +test=limit +seed=1
LOOP_RATE_LOGS = $(foreach run,step_plus_1 step_minus_1 step_plus_1_8ns step_plus_1_low ramp_plus_5 ramp_minus_5,$(LOOP_RATE_DIR)/$(run).log)
LOOP_RATE_LIMIT_LOGS = $(LOOP_RATE_DIR)/limit.log $(LOOP_RATE_DIR)/limit_8ns.log

.PHONY: loop_rate loop_rate_bad

loop_rate:
	$(call simulate,$(LOOP_RATE_DIR)/step_plus_1.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=12 +seed=1)
	$(call simulate,$(LOOP_RATE_DIR)/step_minus_1.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_STEP) +ppm=-1 +offset_ticks=-12 +seed=2)
	$(call simulate,$(LOOP_RATE_DIR)/step_plus_1_8ns.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=-7 +seed=3 +period_ns=8 +symbol_ps=9000)
	$(call simulate,$(LOOP_RATE_DIR)/step_plus_1_low.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=48 +seed=6 +low_rate=1 +kp=16 +ki=15)
	$(call simulate,$(LOOP_RATE_DIR)/ramp_plus_5.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_RAMP) +ppm=5 +offset_ticks=-2 +seed=4)
	$(call simulate,$(LOOP_RATE_DIR)/ramp_minus_5.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_RAMP) +ppm=-5 +offset_ticks=9 +seed=5)
	$(call simulate,$(LOOP_RATE_DIR)/limit.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_LIMIT))
	$(call simulate,$(LOOP_RATE_DIR)/limit_8ns.log,LOOP RATE PASS,$(LOOP_RATE_BENCH) $(LOOP_RATE_LIMIT) +symbol_ps=9000 +period_ns=8)
	@grep -H "STANDING PHASE ERROR\|P_ADJ" $(LOOP_RATE_LOGS)
	@grep -H "NCO_PERIOD" $(LOOP_RATE_LIMIT_LOGS)

# The bad case puts back the period correction in whole 2^-16 ticks, so that the same step is 2^16
# times larger. At KI 24, the smallest step that is not zero, the rate runs away within a few
# codewords; at KI 25 every step is zero and the first-order loop falls behind 1 ppm.
LOOP_RATE_OLD = $(LOOP_RATE_DIR)/bad/symbol_nco.sv

# The second bad case sets bit 33 of the negative limit as it is taken, 2 ticks short of it, so the
# limit run must find NCO_PERIOD off the limit in low-rate mode.
LOOP_RATE_MIN = $(LOOP_RATE_DIR)/bad_min/symbol_nco.sv

# The third bad case keeps the error detector's reads of ring buffer 1 off its SRAMs, as when that
# buffer's held flag is stuck at 0 there, so that a third of the codewords steer the loop with stale
# words: the step run must lose its photons' slots or keep a standing phase error.
LOOP_RATE_DETECTOR = $(LOOP_RATE_DIR)/bad_detector/symbol_ring.sv

loop_rate_bad:
	@mkdir -p $(dir $(LOOP_RATE_OLD))
	sed -f tests/cases/loop_rate_whole_units.sed rtl/symbol_nco.sv > $(LOOP_RATE_OLD)
	@! cmp -s rtl/symbol_nco.sv $(LOOP_RATE_OLD) || { echo "tests/cases/loop_rate_whole_units.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(LOOP_RATE_DIR)/bad_ki_17.log,LOOP RATE FAIL,$(subst rtl/symbol_nco.sv,$(LOOP_RATE_OLD),$(LOOP_RATE_BENCH)) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=12 +seed=1)
	$(call simulate_bad,$(LOOP_RATE_DIR)/bad_ki_24.log,LOOP RATE FAIL,$(subst rtl/symbol_nco.sv,$(LOOP_RATE_OLD),$(LOOP_RATE_BENCH)) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=12 +seed=1 +ki=24)
	$(call simulate_bad,$(LOOP_RATE_DIR)/bad_ki_25.log,LOOP RATE FAIL,$(subst rtl/symbol_nco.sv,$(LOOP_RATE_OLD),$(LOOP_RATE_BENCH)) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=12 +seed=1 +ki=25)
	@for run in ki_17 ki_24 ki_25; do \
	  grep -q "ERROR codeword .* have a code outside their slot" $(LOOP_RATE_DIR)/bad_$$run.log \
	    || { echo "KI $$run on whole 2^-16 ticks kept every photon in its slot"; exit 1; }; done
	@grep -H "STANDING PHASE ERROR\|P_ADJ" $(LOOP_RATE_DIR)/bad_ki_*.log
	@mkdir -p $(dir $(LOOP_RATE_MIN))
	sed -f tests/cases/loop_rate_adjust_min.sed rtl/symbol_nco.sv > $(LOOP_RATE_MIN)
	@! cmp -s rtl/symbol_nco.sv $(LOOP_RATE_MIN) || { echo "tests/cases/loop_rate_adjust_min.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(LOOP_RATE_DIR)/bad_limit_min.log,LOOP RATE FAIL,$(subst rtl/symbol_nco.sv,$(LOOP_RATE_MIN),$(LOOP_RATE_BENCH)) $(LOOP_RATE_LIMIT))
	@grep -q "ERROR NCO_PERIOD .* at -128 ticks, expected" $(LOOP_RATE_DIR)/bad_limit_min.log \
	  || { echo "the negative limit with bit 33 set read as the limit"; exit 1; }
	@grep -H "NCO_PERIOD" $(LOOP_RATE_DIR)/bad_limit_min.log
	@mkdir -p $(dir $(LOOP_RATE_DETECTOR))
	sed -f tests/cases/loop_rate_detector_buffer.sed rtl/symbol_ring.sv > $(LOOP_RATE_DETECTOR)
	@! cmp -s rtl/symbol_ring.sv $(LOOP_RATE_DETECTOR) || { echo "tests/cases/loop_rate_detector_buffer.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(LOOP_RATE_DIR)/bad_detector.log,LOOP RATE FAIL,$(subst rtl/symbol_ring.sv,$(LOOP_RATE_DETECTOR),$(LOOP_RATE_BENCH)) $(LOOP_RATE_STEP) +ppm=1 +offset_ticks=12 +seed=1)
	@grep -q "ERROR standing phase error\|ERROR codeword .* have a code outside their slot" $(LOOP_RATE_DIR)/bad_detector.log \
	  || { echo "the detector without buffer 1's SRAM reads held the phase"; exit 1; }
	@grep -H "STANDING PHASE ERROR" $(LOOP_RATE_DIR)/bad_detector.log
	@echo "LOOP RATE BAD CASE FAILED AS IT MUST"
