SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/settings.mk
-include flow/stitch.mk flow/cts.mk flow/route.mk flow/eco.mk flow/views.mk flow/signoff.mk eco/eco.mk

export DESIGN FLOW_DIR THREADS PLATFORM_DIR MACRO TECH_LEF CELL_LEF MACRO_LEF
export SLOW_LIBS FUNC_SDC
export RTL_FILES TOP_PARAMETERS CARRY_MAP ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF DONT_USE
export CORE_UTILIZATION DIE_WIDTH DIE_HEIGHT NOTCH_X NOTCH_Y CORE_MARGIN PAIR_CHANNEL MACRO_SPINE
export PAIR_GAP READOUT_STRIP MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export RAIL_WIDTH TM1_WIDTH TM1_PITCH TM2_WIDTH TM2_PITCH STRAP_SPACING MACRO_STRAP_WIDTH MACRO_STRAP_PITCH
export SCAN_STITCHED PLACE_DENSITY PLACE_PADDING TIMING_DRIVEN REPORT_PATHS

LOGS = $(FLOW_DIR)/logs
OPENROAD = openroad -no_init -no_splash -exit

# STAMPS
# A stamp holds a hash of a stage's scripts, settings and input files, and is
# rewritten only when that hash changes, so stages rerun on content, not dates.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one OpenROAD stage with its log and run time
define run
	@echo "$(1)"; start=$$(date +%s); \
	if ! $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1; then tail -5 $(LOGS)/$(2).log; exit 1; fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/$(2)_runtime.txt
endef

KIT = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(SLOW_LIBS)

.PHONY: synth floorplan scan pdn place timing flow-place check-floorplan spare-table early ci ci-signoff clean FORCE

synth: $(FLOW_DIR)/01_synth.v
floorplan: $(FLOW_DIR)/02_floorplan.odb
scan: $(FLOW_DIR)/03_scan.odb
pdn: $(FLOW_DIR)/04_pdn.odb
place: $(FLOW_DIR)/05_place.odb
timing: $(FLOW_DIR)/reports/05_place_timing.rpt
flow-place: timing check-floorplan

# SYNTHESIS
$(FLOW_DIR)/01_synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(SLOW_LIBS) $(CARRY_MAP) $(ABC_SCRIPT),$(DESIGN) $(TOP_PARAMETERS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(DONT_USE))

$(FLOW_DIR)/01_synth.v: $(FLOW_DIR)/01_synth.stamp
	@echo "synth"; start=$$(date +%s); \
	if ! yosys -q -l $(LOGS)/01_synth.log -c flow/synth.tcl > /dev/null 2>&1; then tail -5 $(LOGS)/01_synth.log; exit 1; fi; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(FLOW_DIR)/reports/01_synth_runtime.txt

# FLOORPLAN
$(FLOW_DIR)/02_floorplan.stamp: FORCE | $(FLOW_DIR)/01_synth.v
	$(call stamp,flow/floorplan.tcl $(FLOW_DIR)/01_synth.v $(KIT),$(CORE_UTILIZATION) $(DIE_WIDTH) $(DIE_HEIGHT) $(NOTCH_X) $(NOTCH_Y) $(CORE_MARGIN) $(PAIR_CHANNEL) $(MACRO_SPINE) $(PAIR_GAP) $(READOUT_STRIP) $(MACRO_HALO))

$(FLOW_DIR)/02_floorplan.odb: $(FLOW_DIR)/02_floorplan.stamp
	$(call run,floorplan,02_floorplan)

# SCAN-FLOP REPLACEMENT
$(FLOW_DIR)/03_scan.stamp: FORCE | $(FLOW_DIR)/02_floorplan.odb
	$(call stamp,flow/scan.tcl $(FLOW_DIR)/02_floorplan.odb $(KIT),)

$(FLOW_DIR)/03_scan.odb: $(FLOW_DIR)/03_scan.stamp
	$(call run,scan,03_scan)

# POWER GRID
$(FLOW_DIR)/04_pdn.stamp: FORCE | $(FLOW_DIR)/03_scan.odb
	$(call stamp,flow/pdn.tcl $(FLOW_DIR)/03_scan.odb $(KIT),$(RAIL_WIDTH) $(TM1_WIDTH) $(TM1_PITCH) $(TM2_WIDTH) $(TM2_PITCH) $(STRAP_SPACING) $(MACRO_STRAP_WIDTH) $(MACRO_STRAP_PITCH))

$(FLOW_DIR)/04_pdn.odb: $(FLOW_DIR)/04_pdn.stamp
	$(call run,pdn,04_pdn)

# PLACEMENT
$(FLOW_DIR)/05_place.stamp: FORCE | $(FLOW_DIR)/04_pdn.odb
	$(call stamp,flow/place.tcl flow/spares.tcl flow/spare_sites.tcl flow/clock_domains.tcl $(FLOW_DIR)/04_pdn.odb $(FUNC_SDC) $(KIT) flow/rc.tcl,$(PLACE_DENSITY) $(PLACE_PADDING) $(TIMING_DRIVEN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SPARE_GATE_REACH) $(SPARE_FLOP_REACH) $(SPARE_GATE_MARGIN) $(SPARE_FLOP_MARGIN) $(SPARE_GATES) $(SPARE_DOMAINS) $(SPARE_CLOCK_GATE) $(SPARE_FLOP) $(SPARE_FLOPS) $(SPARE_TIE) $(SPARE_TIE_FANOUT) $(SPARE_DENSITY))

$(FLOW_DIR)/05_place.odb: $(FLOW_DIR)/05_place.stamp
	$(call run,place,05_place)

# TIMING AT PLACEMENT
$(FLOW_DIR)/05_timing.stamp: FORCE | $(FLOW_DIR)/05_place.odb
	$(call stamp,flow/report_timing.tcl flow/group_slack.tcl $(FLOW_DIR)/05_place.odb $(FUNC_SDC) $(KIT) flow/rc.tcl,$(REPORT_PATHS))

$(FLOW_DIR)/reports/05_place_timing.rpt: $(FLOW_DIR)/05_timing.stamp
	$(call run,report_timing,05_timing)

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/05_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# SPARE TABLE
# The integration notes include the spare clusters as the named database holds them
SPARE_TABLE_DB ?= $(FINAL_DB)

spare-table:
	SPARE_TABLE_DB=$(SPARE_TABLE_DB) SPARE_TABLE_RST=doc/spare_clusters.rst $(OPENROAD) scripts/spare_table.tcl

# CONSTRAINTS ON THE PLACED BLOCK
early: $(FLOW_DIR)/06_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/06_stitch.odb

# CONTINUOUS INTEGRATION
ci:
	cd model && python3 -m unittest -q
	$(MAKE) test-antenna-gds
	$(MAKE) ci-signoff
	$(MAKE) flow-place early

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# FLOORPLAN PICTURE
# Rendered by OpenROAD without a display, with the power grid drawn over the cells
runs/floorplan.png: $(FLOW_DIR)/06_stitch.odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	  $(OPENROAD) flow/picture.tcl > $(LOGS)/floorplan_png.log 2>&1 || { tail -5 $(LOGS)/floorplan_png.log; exit 1; }
