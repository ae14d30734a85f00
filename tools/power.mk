# POWER
# poppy dumps each power window as a plain VCD, and laypnr reads it back with the parasitics for the
# power report.
POWER_SIMULATE = $(SIMULATE)
POWER_REPORT = $(LAYOUT)
POWER_TOOL_FILES = tools/power.mk tools/verify.mk tools/tools.mk
