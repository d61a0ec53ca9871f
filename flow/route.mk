# GLOBAL ROUTE
# Usable share taken off each layer: Metal2 is kept freest for pin access
GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_DIODE = sg13g2_antennanp
# Largest distance from a macro pin, or from a gate that a macro drives, to
# its own diode, in um. Where the macros' pins crowd with their tie cells,
# legalizing on the clock-tree stage's output took diodes up to 31 um away.
MACRO_DIODE_REACH = 40
SHIFT_SDC = constraints/shift.sdc
# Margins of the repair on global routes, in percent of the limits and in ns
GRT_SLEW_MARGIN = 40
GRT_CAP_MARGIN = 40
GRT_SETUP_MARGIN = 1.0
GRT_HOLD_MARGIN = 0.05

# DETAILED ROUTE
ROUTE_THREADS = 8
ROUTE_ANTENNA_ROUNDS = 3

# FINAL
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(SRAM_DIR)/gds/$(MACRO).gds
PICTURE_WIDTH = 800

export GRT_LAYER_ADJUSTMENTS GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_SETUP_MARGIN GRT_HOLD_MARGIN SHIFT_SDC ANTENNA_DIODE MACRO_DIODE_REACH ROUTE_THREADS ROUTE_ANTENNA_ROUNDS FILL_CELLS

.PHONY: grt route final gds check-floorplan-grt

grt: $(FLOW_DIR)/08_grt.odb
route: $(FLOW_DIR)/09_route.odb
final: $(FLOW_DIR)/10_final.odb
gds: $(FLOW_DIR)/final.gds

# GLOBAL ROUTE AND ANTENNAS
# One session a mode, then the timing on global routes in each mode at each corner
$(FLOW_DIR)/08_grt.stamp: FORCE | $(FLOW_DIR)/07_cts.odb
	$(call stamp,flow/grt.tcl flow/macro_diodes.tcl flow/rc.tcl flow/report_timing.tcl flow/group_slack.tcl flow/spare_sites.tcl flow/spare_leaves.tcl flow/clock_domains.tcl scripts/spare_clocks.tcl $(FLOW_DIR)/07_cts.odb $(FUNC_SDC) $(SHIFT_SDC) $(KIT) $(FAST_LIBS),$(GRT_LAYER_ADJUSTMENTS) $(GRT_SLEW_MARGIN) $(GRT_CAP_MARGIN) $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(ANTENNA_DIODE) $(MACRO_DIODE_REACH) $(MACRO_HALO) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(REPORT_PATHS) $(DONT_USE) $(SPARE_GATE_REACH) $(SPARE_FLOP_REACH) $(SPARE_GATE_MARGIN) $(SPARE_FLOP_MARGIN) $(SPARE_GATES) $(SPARE_DOMAINS) $(SPARE_CLOCK_GATE) $(SPARE_FLOP) $(SPARE_FLOPS) $(SPARE_TIE) $(SPARE_TIE_FANOUT) $(SPARE_DENSITY))

$(FLOW_DIR)/08_grt.odb: $(FLOW_DIR)/08_grt.stamp
	@echo "grt"; start=$$(date +%s); \
	for mode in func shift; do \
	  if ! GRT_MODE=$$mode $(OPENROAD) flow/grt.tcl > $(LOGS)/08_grt_$$mode.log 2>&1; then tail -5 $(LOGS)/08_grt_$$mode.log; exit 1; fi; \
	done; \
	for mode in func shift; do for corner in slow fast; do \
	  if ! TIMING_STAGE=08_grt TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) flow/report_timing.tcl \
	    > $(LOGS)/08_grt_timing_$${mode}_$$corner.log 2>&1; then tail -5 $(LOGS)/08_grt_timing_$${mode}_$$corner.log; exit 1; fi; \
	done; done; \
	echo "grt: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/08_grt_runtime.txt

# FLOORPLAN CHECK ON GLOBAL ROUTES
# The stage's repairs add cells and its spare fix-up adds clusters, so the
# floorplan and spare targets are judged again on its output
FLOORPLAN_GRT_DB ?= $(FLOW_DIR)/08_grt.odb

check-floorplan-grt: $(FLOORPLAN_GRT_DB)
	@mkdir -p $(LOGS); CHECK_DB=$(FLOORPLAN_GRT_DB) SCAN_STITCHED=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_grt.log

# DETAILED ROUTE
$(FLOW_DIR)/09_route.stamp: FORCE | $(FLOW_DIR)/08_grt.odb
	$(call stamp,flow/route.tcl $(FLOW_DIR)/08_grt.odb $(KIT),$(ROUTE_THREADS) $(ROUTE_ANTENNA_ROUNDS) $(ANTENNA_DIODE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/09_route.odb: $(FLOW_DIR)/09_route.stamp
	$(call run,route,09_route)

# FILL AND FINAL DATABASE
# The final stage takes the routed block through the ECO stage
$(FLOW_DIR)/10_final.stamp: FORCE | $(FLOW_DIR)/09_eco.odb
	$(call stamp,flow/final.tcl $(FLOW_DIR)/09_eco.odb $(KIT),$(FILL_CELLS))

$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/10_final.stamp
	$(call run,final,10_final)

# GDS
$(FLOW_DIR)/final_gds.stamp: FORCE | $(FLOW_DIR)/10_final.odb
	$(call stamp,flow/gds.py $(FLOW_DIR)/10_final.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP),$(DESIGN))

# One DEF streamed with the kit's cell and macro layouts
define stream
	@echo "gds $(2)"; start=$$(date +%s); \
	if ! klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(1) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd map_file=$(LAYER_MAP) -rd out=$@ > $(LOGS)/$(2).log 2>&1; then tail -5 $(LOGS)/$(2).log; exit 1; fi; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/$(2)_runtime.txt
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.stamp
	$(call stream,$(FLOW_DIR)/10_final.def,10_gds)

