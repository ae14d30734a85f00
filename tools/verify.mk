# SIMULATION
# Delays and timing checks are off: the kit's cell models carry zero delays, and the SRAM models' hold
# checks fire on every edge of a zero-delay simulation.
SIMULATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify
SIMULATE_PARAMETER = -G
SIMULATION_TOOL_FILES = tools/verify.mk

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
