# design and kit
export DESIGN_NAME = tdec
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BANK_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
export BUFFER_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BUFFER_MACRO).lef $(SRAM_DIR)/lef/$(BANK_MACRO).lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
export LAYER_PARASITICS_FILE = $(PLATFORM_DIR)/setRC.tcl
export SDC_FILE = constraints/tdec_func.sdc
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# synthesis at the kit's own slow-corner library
export SYNTH_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib \
                         $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
export SYNTH_DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd*

# floorplan
# utilization is standard-cell area, flops counted as their scan twins, over core area less the macros
export CORE_UTILIZATION = 63
export CORE_UTILIZATION_TOLERANCE = 1.5
# die height over width, so that the long side runs east-west
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 20
# the outline in microns, fixed at RTL freeze from the measured cell area and the three settings above,
# which it overrides from then on
export DIE_AREA = 0 0 3055.20 1908.90
export CORE_AREA = 20.16 22.68 3035.04 1886.22
export PLACE_SITE = CoreSite
export MACRO_PLACE_HALO = 10 10
# bank pairs from west to east, pair e holding banks 2e and 2e+1
export BANK_PAIR_ORDER = 0 1 2 3
export BANK_CHANNEL = 100
export BANK_PAIR_GAP = 20
export BANK_ROW_WEST_SHARE = 0.67
export BUFFER_GAP = 20
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export IO_PIN_MARGIN = 20
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REGION_DENSITY_BUDGET = 63

# power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_LAYER_H = Metal5
export PDN_STRAP_WIDTH_H = 2.4
export PDN_STRAP_PITCH_H = 60.48
export PDN_STRAP_LAYER_V = TopMetal1
export PDN_STRAP_WIDTH_V = 4.0
export PDN_STRAP_PITCH_V = 72.96

# scan
export SCAN_CORE_CHAINS = 15
export SCAN_CORE_CLOCK = clk
export SCAN_APB_CLOCK = apb_pclk
export SCAN_APB_CHAIN = 15
export SCAN_BALANCE_PCT = 5
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_FANOUT = 8
export SCAN_SWAP_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_SYNC_FIRST_STAGE = *.stage1*

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export ROUTING_LAYER_ADJUSTMENT = 0.2
# repair keeps 10% of the slew limit in hand, for the difference between the estimated and the
# extracted wires
export SLEW_MARGIN = 10
export FANOUT_CAP = 32
export FANOUT_CAP_UNITS = u_engine* u_load.* u_xbar.*

# timing from the clock tree on: both modes at the slow and the fast corner
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib
export SHIFT_SDC_FILE = constraints/tdec_shift.sdc

# clock tree
# the kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.15
# SRAM clock pins are fed from an earlier point of the tree than their capture registers
export SRAM_CLOCK_PORT = clk
export SRAM_CLOCK_ADVANCE = 0.4
export SRAM_CLOCK_BUFFERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export SRAM_CLOCK_MAX_SLEW = 0.15
export SRAM_CLOCK_FEED_BUFFER = sg13g2_buf_8
# the SRAM address and data pins need this much hold margin, so all ends get it
export HOLD_SLACK_MARGIN = 0.1
# test controls held by case analysis in both modes
export CASE_ANALYSIS_PORTS = scan_en test_mode
# resets and the test controls have no port budget
export CLOCK_SPREAD_SKIP_PORTS = rst_n axi_aresetn apb_presetn $(CASE_ANALYSIS_PORTS)

# routing
# No routing capacity is held back for detailed routing. With 0.65 on Metal2, 0.5 on Metal3 and
# 0.15 above, the global routes overflowed the reduced capacity on about 750 gcell edges, almost all
# in the bank channels. With none held back they have no overflow, and detailed routing ends clean
# in less time with 3.5 % less wire.
export GLOBAL_ROUTE_LAYER_ADJUSTMENTS = Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0
# worst setup and hold slack on global routes from which detailed routing may start, in ns
export DETAILED_ROUTE_MIN_SLACK = -0.1
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
export DETAILED_ROUTE_END_ITERATION = 64
# Hold on extracted wires is repaired to a smaller margin: a repair to the full margin there pads
# many paths that meet it already, and only a few ends fall below it after routing.
export ROUTED_HOLD_SLACK_MARGIN = 0.05
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# extracted capacitance at the sign-off corners: max RC in the slow scenes, min RC in the fast ones,
# from the one nominal extraction, with resistance unscaled. On the same routed wires the router's
# extraction reads 2.6% more capacitance in all than the sign-off extraction (5.6% at the median
# net), which left a 6.5 ns logic path 0.10 ns later in the flow than at sign-off. The corner
# factors 1.12 and 0.88 are therefore divided by 1.03.
export EXTRACTION_CAP_SCALE_SLOW = 1.087
export EXTRACTION_CAP_SCALE_FAST = 0.854

# finishing and GDS
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(BUFFER_MACRO).gds \
                   $(SRAM_DIR)/gds/$(BANK_MACRO).gds
export PICTURE_WIDTH = 800

# hand-off views at the two sign-off corners, with the final extraction's parasitics of each
export SLOW_CORNER = slow_1p08V_125C
export FAST_CORNER = fast_1p32V_m40C

# read-back of the views: the largest difference in ns between the slack through a port as the chip
# reads it and as the block reads it flat
# The model gives the driving cell of an input the port's whole net as one lumped load, which the
# flat reading partly shields behind the wire's resistance. Before the slew limit that cost 0.067 ns
# on an input with 0.32 pF of wire; with it the largest differences are 0.017 ns on inputs and
# 0.005 ns on outputs (runs/views.rst).
export VIEWS_INPUT_TOLERANCE = 0.05
export VIEWS_OUTPUT_TOLERANCE = 0.02

# power estimates beside sign-off, at the corner of its power check
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib
export TYP_SUPPLY = 1.20
