# SIMULATION
# Delays and timing checks are off: the kit's cell models carry zero delays, and the SRAM models' hold
# checks fire on every edge of a zero-delay simulation.
SIMULATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify
SIMULATE_PARAMETER = -G
SIMULATION_TOOL_FILES = tools/verify.mk

# TIMED NETLIST SIMULATION
# The cells' specify blocks take the SDF of one corner, slow at its maximum delays and fast at its
# minimum. Timing checks only report, into a table of time (ps), instance, cell and check.
SIMULATE_TIMED = $(filter-out -nospecify,$(SIMULATE))
SDF_DELAY_slow = max
SDF_DELAY_fast = min
sdf_annotation = -sdf $(SDF_DELAY_$(1)):$(2)=$(3)
timing_check_report = -tchk_report $(1)

# Without it the SDF writer leaves the set and reset arcs that no timing path uses at zero delay.
SDF_OPTIONS = -compute_unused_arcs

# $(call timing_check_summary,REPORT,FROM_PS) counts the violations from FROM_PS on, by check and by
# whether the flop is a synchronizer's first stage, and names the other flops.
define timing_check_summary
	@test -f $(1) || { echo "no timing check report $(1)"; exit 1; }
	@awk -F'\t' 'NR > 1 && $$1 >= $(2) { kind = ($$2 ~ /first_stage/) ? "synchronizer first stages" : "other flops"; \
	  count[$$4 " at " kind]++; if (kind == "other flops") flops[$$2]++ } \
	  END { for (key in count) printf "timing checks: %d %s\n", count[key], key; \
	        for (flop in flops) printf "timing checks: %d at %s\n", flops[flop], flop }' $(1) | sort

endef

# BENCH PROGRAM
# A sweep of many runs builds the bench once into a program. Each run of it starts every register from
# a value drawn from its seed, and stops at its first error unless the limit is raised.
BUILD_BENCH = poppy verilate --binary --timing --assert --timescale 1ns/1ps -Wno-fatal --x-initial unique --x-assign unique -j 2

# $(call build_bench,FOLDER,TOP,FILES) writes FOLDER/bench
build_bench = $(BUILD_BENCH) -Mdir $(1) --top-module $(2) -o bench $(3)
RANDOM_START_ARGUMENTS = +verilator+rand+reset+2 +verilator+seed+$(1)
ERROR_LIMIT_ARGUMENTS = +verilator+error+limit+$(1)
SIMULATION_ERROR = %Error

# EQUIVALENCE
EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_TOOL_FILES = tools/equivalence.sh tools/verify.mk
export EQUIVALENCE_THREADS = 4
export EQUIVALENCE_BUDGET_S = 3600

# The target keeps the tool's name for CI. Including this file must not make it the default goal.
default_goal := $(.DEFAULT_GOAL)
.PHONY: eqcheck
eqcheck: equivalence
.DEFAULT_GOAL := $(default_goal)
