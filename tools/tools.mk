# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_TOOL_FILES = tools/synth.tcl tools/tools.mk
export SDC_HELPER_DIR = /opt/signoff

# LAYOUT
LAYOUT = laypnr -exit

# PICTURE
# The router draws no pictures, so OpenROAD draws the final layout, without a display.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit
