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
# Spare cells for metal-only changes, inserted after global placement. Each
# cluster sits beside one unit, at the centroid of the cells under the
# unit's names (a name after ! is left out). The mask registers sit with the
# captures, so the APB cluster follows the rest of the APB logic.
SPARE_CLUSTERS = $(foreach bank,0 1 2 3,bank$(bank)_front:banks[$(bank)].bank.capture,banks[$(bank)].bank.segment,banks[$(bank)].bank.merger \
  bank$(bank)_writer:banks[$(bank)].bank.writer) readout:bank_mux,lanes apb:apb_front,apb_regs,!apb_regs.mask
# Kind, master and count in each cluster. Gates drive 2, so that one can
# drive a few hundred um of new wire; the flop is the scan flop of the netlist.
SPARE_CELLS = inverter sg13g2_inv_2 10 nand2 sg13g2_nand2_2 10 nor2 sg13g2_nor2_2 10 mux2 sg13g2_mux2_2 4 \
  buffer sg13g2_buf_2 6 flop sg13g2_sdfrbpq_1 7
# Every spare input, the flop's clock and reset too, is tied low, at most
# eight pins a tie cell as the kit's fanout limit allows
SPARE_TIE = sg13g2_tielo
SPARE_TIE_FANOUT = 8
# Share of a cluster's box that its cells take before legalization, and the
# farthest a spare may lie from its unit's centroid, in um: bank 3's front
# end has its centroid over the notch.
SPARE_DENSITY = 0.15
SPARE_REACH = 200

export SPARE_CLUSTERS SPARE_CELLS SPARE_TIE SPARE_TIE_FANOUT SPARE_DENSITY SPARE_REACH

# TIMING REPORT
REPORT_PATHS = 10

# FINAL STAGE
# The base layers end at 10_final. The metal-only revision in eco/ starts
# from them and keeps its own final files.
FINAL_STAGE = 10_final
FINAL_GDS = $(FLOW_DIR)/final.gds
FINAL_SYNTH = $(FLOW_DIR)/01_synth.v
FINAL_SPARES =
FINAL_DB = $(FLOW_DIR)/$(FINAL_STAGE).odb
FINAL_DEF = $(FLOW_DIR)/$(FINAL_STAGE).def
