# COMMON
DESIGN ?= gridiron_zse
FLOW_DIR ?= build/flow
THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF = $(SRAM_DIR)/lef/$(MACRO).lef
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
FUNC_SDC = constraints/func.sdc

# SYNTHESIS
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARAMETERS ?=
# ABC's speed script: on the segment scanner it gave 2.6 ns of logic at the
# slow corner, against 6.8 ns from the area script, for 10% more area.
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
# Kogge-Stone carry lookahead for adders and counters
CARRY_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6.0
# The platform's list; latch clock gates appear only where the wrappers put them
DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# FLOORPLAN
# Outline in um, fixed at RTL freeze. The die is its bounding box less the
# notch from (NOTCH_X, NOTCH_Y) to the top right corner.
DIE_WIDTH = 1896
DIE_HEIGHT = 1822
NOTCH_X = 1232
NOTCH_Y = 1093
# Starting utilization that the outline was sized for, held by the floorplan check
CORE_UTILIZATION = 52
CORE_MARGIN = 17.5
PAIR_CHANNEL = 70
MACRO_SPINE = 90
PAIR_GAP = 20
READOUT_STRIP = 120
MACRO_HALO = 5
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5

# SCAN
# Chains are stitched after placement, in stage 06
SCAN_STITCHED = 1

# POWER GRID
RAIL_WIDTH = 0.44
TM1_WIDTH = 4.0
TM1_PITCH = 60
TM2_WIDTH = 4.8
TM2_PITCH = 60
STRAP_SPACING = 10
MACRO_STRAP_WIDTH = 2.0
MACRO_STRAP_PITCH = 12

# PLACEMENT
PLACE_DENSITY = 0.60
# Sites left free beside each cell in global placement, for pin access
PLACE_PADDING = 1
TIMING_DRIVEN = 1

# TIMING REPORT
REPORT_PATHS = 10
