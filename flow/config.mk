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
# the outline in microns once it is fixed at RTL freeze, which overrides the three settings above
export DIE_AREA =
export CORE_AREA =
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
export FANOUT_CAP = 32
export FANOUT_CAP_UNITS = u_engine* u_load.* u_xbar.*
