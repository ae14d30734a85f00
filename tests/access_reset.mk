# REGISTER ACCESS MEETING CORE_RST_N
# In high-rate mode, with ACQ_DWELL at 2000, accesses to it meet core_rst_n held 100 to 200 ns. The
# reset comes at every offset in steps of 1 ns over the hclk cycle after the address phase, before
# the core answers, for reads and writes, and over the two hclk cycles in which the core's answer
# to a read crosses to hclk. Each offset runs for both values of the request toggle. An access that
# the core had not answered must end with ERROR, and a read that it had answered with ERROR or
# with 2000. The runs take both grades' clk_hi at two sets of clock phases.
ACCESS_RESET_DIR = $(VERIFY_DIR)/access_reset
ACCESS_RESET_BENCH = $(KIT_MODELS) $(DESIGN_FILES) tests/access_reset_tb.sv --top access_reset_tb
ACCESS_RESET_RUNS = 9.009_1 9.009_2 8_1 8_2
ACCESS_RESET_CLEARED = $(ACCESS_RESET_DIR)/bad/register_file.sv

.PHONY: access_reset access_reset_bad

access_reset:
	$(foreach run,$(ACCESS_RESET_RUNS),$(call simulate,$(ACCESS_RESET_DIR)/run_$(run).log,ACCESS RESET PASS,$(ACCESS_RESET_BENCH) +period_ns=$(word 1,$(subst _, ,$(run))) +seed=$(word 2,$(subst _, ,$(run)))))
	@grep -H "before the answer:\|after the answer:" $(foreach run,$(ACCESS_RESET_RUNS),$(ACCESS_RESET_DIR)/run_$(run).log)

# The bad case clears the acknowledge toggle and the read data with the core reset again. A read
# whose request left the toggle at 0 then ends OKAY with 0 before the core answered, a write
# ends OKAY, and a read answered just before the reset returns 0.
access_reset_bad:
	@mkdir -p $(dir $(ACCESS_RESET_CLEARED))
	sed -f tests/cases/access_reset_cleared.sed rtl/register_file.sv > $(ACCESS_RESET_CLEARED)
	@! cmp -s rtl/register_file.sv $(ACCESS_RESET_CLEARED) || { echo "tests/cases/access_reset_cleared.sed changed nothing"; exit 1; }
	$(call simulate_bad,$(ACCESS_RESET_DIR)/bad_cleared.log,ACCESS RESET FAIL,$(subst rtl/register_file.sv,$(ACCESS_RESET_CLEARED),$(ACCESS_RESET_BENCH)) +period_ns=9.009 +seed=1)
	@grep -q "ERROR before the answer, read, toggle 1 to 0.*read ended OKAY with 0x00000000, the core had not answered" $(ACCESS_RESET_DIR)/bad_cleared.log \
	  || { echo "no read before the answer ended OKAY with 0"; exit 1; }
	@grep -q "ERROR before the answer, write, .*write ended OKAY" $(ACCESS_RESET_DIR)/bad_cleared.log \
	  || { echo "no write before the answer ended OKAY"; exit 1; }
	@grep -q "ERROR after the answer, read, .*the core had answered 0x000007d0" $(ACCESS_RESET_DIR)/bad_cleared.log \
	  || { echo "no read after the answer returned a value other than 2000"; exit 1; }
	@grep -h "before the answer:\|after the answer:" $(ACCESS_RESET_DIR)/bad_cleared.log
	@echo "ACCESS RESET BAD CASE FAILED AS IT MUST"
