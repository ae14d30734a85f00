# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export RING_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
export HISTOGRAM_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# The platform's copy of the ring macro's Liberty limits A_DOUT to 6.4e-14 pF, which no load meets, so
# both macros come from the kit's own folder.
export MACRO_LEFS = $(SRAM_DIR)/lef/$(RING_MACRO).lef $(SRAM_DIR)/lef/$(HISTOGRAM_MACRO).lef
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(RING_MACRO)_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(HISTOGRAM_MACRO)_slow_1p08V_125C.lib
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/$(RING_MACRO)_typ_1p20V_25C.lib \
                  $(SRAM_DIR)/lib/$(HISTOGRAM_MACRO)_typ_1p20V_25C.lib
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(SRAM_DIR)/lib/$(RING_MACRO)_fast_1p32V_m55C.lib \
                   $(SRAM_DIR)/lib/$(HISTOGRAM_MACRO)_fast_1p32V_m55C.lib
export THREADS = 8

# SYNTHESIS
export DONT_USE_CELLS = sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold sg13g2_IOPad* sg13g2_Filler*

# FLOORPLAN
# The outline was sized at the first synthesis for the starting utilization at 1.5:1, and is frozen.
# Utilization now moves with the netlist and is held near the starting figure by the floorplan check.
export DIE_WIDTH = 3131.04
export DIE_HEIGHT = 2086.56
export ASPECT_RATIO = 1.5
export UTILIZATION_TARGET = 62
export UTILIZATION_TOLERANCE = 4
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export SITE = CoreSite
export TRACK_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# MACROS
export MACRO_HALO = 40
export MACRO_ORIENTATIONS = R0 MX
export MACRO_COLUMN_GAP = 80
export MACRO_EDGE_GAP = 40

# PINS
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export CLOCK_PORTS = clk_hi clk_lo tdc_clk hclk scan_clk

# SCAN
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = u_clock_switch.*
export SCAN_NO_TAIL = *first_stage*
export SCAN_PAIRS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_LOCKUP = sg13g2_dllrq_1
export SCAN_TIE_HIGH = sg13g2_tiehi L_HI
export SCAN_BAND_HEIGHT = 40
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_LEAF_BUFFER = sg13g2_buf_2
export SCAN_ENABLE_BUFFER = sg13g2_buf_8

# GRID
export GRID_RAIL_WIDTH = 0.44
export GRID_TOPMETAL1_WIDTH = 2.2
export GRID_TOPMETAL1_PITCH = 75.6
export GRID_MACRO_METAL5_WIDTH = 2.2
export GRID_MACRO_METAL5_PITCH = 37.8

# PLACEMENT
export CLOCK_ROOT_WIDTH = 60
export CLOCK_BRANCH_BUFFER = sg13g2_buf_16
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.65
export REGION_DENSITY_LIMIT = 0.65
export TIMING_DRIVEN = 1
export PORT_BUFFER = sg13g2_buf_4

# SPARE CELLS
# A cluster in each tile of the core, of the kind:master:count entries of SPARE_MIX. The spares
# are about 1% of the standard cells and are counted apart from them.
export SPARE_PREFIX = spare
export SPARE_MIX = nand2:sg13g2_nand2_1:2 nor2:sg13g2_nor2_1:2 and2:sg13g2_and2_1:2 or2:sg13g2_or2_1:1 \
                   xor2:sg13g2_xor2_1:1 mux2:sg13g2_mux2_1:1 inv:sg13g2_inv_1:2 buf:sg13g2_buf_1:2 \
                   flop:sg13g2_dfrbpq_1:3
export SPARE_TIE_LOW = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8
export SPARE_PITCH = 260
export SPARE_MIN_FREE = 0.3
export SPARE_CELLS_MIN = 1000
export SPARE_CELLS_MAX = 1300
# Every standard cell lies within this Manhattan distance (um) of a cluster. The farthest are in
# the narrow strips beside the histogram SRAMs, whose tiles are mostly macro and get no cluster.
export SPARE_REACH = 500

# TIMING
export DERATE = 0.05
export CONSTRAINTS_DIR = constraints
export TIMING_MODES = high_rate low_rate scan_shift
# The layout is closed at the 125 MHz grade, whose clk_hi period binds every bound that follows it.
# Each sign-off configuration sets its own period.
export CLK_HI_PERIOD = 8.0

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.3
# The SRAM clock pins are built this far ahead of the registers. The tree builder answers the lead
# unevenly (make cts_trial, runs/09): 0.25 ns padded every branch of core_clk and clk_hi by about
# 1.1 ns (insertion 3.5 ns), 0.15 ns by 0.7 ns, and 0.1 ns left one SRAM 0.005 ns behind its capture
# register once routed. 0.2 ns gave an insertion of 2.65 ns, but still left one SRAM 0.013 ns behind.
export CTS_MACRO_LEAD = 0.2
# After the tree, an SRAM that leads its capture registers by less than this share of its own
# latency, in percent, is moved up its tree, at most this many times. Routing took up to 4% of the
# SRAM latency off the leads measured on global routes at the slow corner, and 5% at the fast one.
# 6% also moved ring SRAM 1, which raised the core_clk skew to 0.53 ns.
export CTS_MACRO_MARGIN = 5
export CTS_MACRO_LEVELS = 2
# A move is not made where it would clock the SRAM more than the skew limit less this guard (ns)
# ahead of the latest register of its clock. One tap up took ring SRAM 1 0.415 ns ahead of its
# capture register and core_clk's skew to 0.618 ns, and the latest registers came 0.1 ns later
# once routed and repaired than at the tree stage.
export CTS_MACRO_SKEW_GUARD = 0.2
export SCAN_PERIOD = 40.0
export SETUP_MARGIN = 0.1
export HOLD_MARGIN = 0.1

# CLOCK REPORT
export CLOCK_INSERTION_LIMIT = 3.0
export CLOCK_SKEW_LIMIT = 0.6
export CLOCK_LIMIT_CORNER = slow
export CLOCK_LIMIT_MODES = high_rate low_rate
export CLOCK_BRANCH_PATHS = 1

# ROUTING
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ROUTE_SETUP_MARGIN = 0.05
export DIODE_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10
# Percent of each capacitance limit kept in hand in the repairs at routing: the sign-off's slow corner
# scales extracted capacitance by 1.12.
export ROUTE_CAP_MARGIN = 12
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
export CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(SRAM_DIR)/gds/$(RING_MACRO).gds $(SRAM_DIR)/gds/$(HISTOGRAM_MACRO).gds
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# PICTURE
export PICTURE_WIDTH = 1200
