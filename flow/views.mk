# HAND-OFF VIEWS
# Built from the final database into VIEWS_DIR, with their logs, and never
# committed. VIEWS_DB and VIEWS_GDS follow the release's last stage.
VIEWS_DIR = build/views
VIEWS_DB = $(FINAL_DB)
VIEWS_GDS = $(FINAL_GDS)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEW_CORNERS = slow typ fast
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(MACRO)_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib
# Capacitance of the maximum and minimum RC against the kit's one rule set
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_typ = 1.0
VIEW_CAP_SCALE_fast = 0.88
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

VIEW_FUNC_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)

export VIEWS_DIR VIEWS_DB RCX_RULES

.PHONY: views

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_powered.v \
  $(VIEW_FUNC_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SPEFS) $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
  $(VIEWS_DIR)/$(DESIGN)_chains.tsv

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_powered.v &: $(VIEWS_DB) flow/abstract.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_LIBS="$(VIEW_LIBS_typ)" $(OPENROAD) flow/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 || { tail -5 $(VIEWS_LOGS)/abstract.log; exit 1; }

# TIMING AND PARASITICS
# One session for each corner and mode. The functional session extracts the
# corner's parasitics, and the shift session reads them back.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB) flow/views.tcl $(FUNC_SDC)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) VIEW_NAME=$(DESIGN)_$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*) \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/func_$*.log 2>&1 || { tail -5 $(VIEWS_LOGS)/func_$*.log; exit 1; }

$(VIEW_SHIFT_LIBS): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef flow/views.tcl constraints/shift.sdc
	VIEW_CORNER=$* VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc VIEW_NAME=$(DESIGN)_shift_$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/shift_$*.log 2>&1 || { tail -5 $(VIEWS_LOGS)/shift_$*.log; exit 1; }

# CONSTRAINTS AS SIGNED OFF
# The mode's SDC with each mean clock arrival that sign-off's helper finds
# written out, so that a timer reads it alone. All corners share a session.
SDC_HELPER = /opt/signoff/sdc.tcl

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc flow/handoff_sdc.tcl $(VIEW_SPEFS) $(VIEWS_DB)
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_SDC=$< VIEW_OUT=$@.tmp SDC_HELPER=$(SDC_HELPER) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(VIEW_LIBS_$(corner))") \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -5 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }
	mv $@.tmp $@

# SCAN CHAINS
$(VIEWS_DIR)/$(DESIGN)_chains.tsv: $(VIEWS_DB) flow/chain_table.tcl flow/scan_trace.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_OUT=$@.tmp $(OPENROAD) flow/chain_table.tcl > $(VIEWS_LOGS)/chains.log 2>&1 || { tail -5 $(VIEWS_LOGS)/chains.log; exit 1; }
	mv $@.tmp $@

# LAYOUT PICTURE
# Placed cells coloured by unit, with the macros, the notch and the pins,
# drawn from the final database for the README
LAYOUT_PNG = doc/layout.png

.PHONY: layout-png

layout-png: $(LAYOUT_PNG)

$(VIEWS_DIR)/units.tsv: $(VIEWS_DB) flow/unit_picture.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	PICTURE_DB=$< PICTURE_SHAPES=$@ $(OPENROAD) flow/unit_picture.tcl > $(VIEWS_LOGS)/unit_picture.log 2>&1 || { tail -5 $(VIEWS_LOGS)/unit_picture.log; exit 1; }

$(LAYOUT_PNG): $(VIEWS_DIR)/units.tsv flow/unit_picture.py
	klayout -zz -r flow/unit_picture.py -rd shapes=$< -rd width=$(PICTURE_WIDTH) -rd out=$@ > $(VIEWS_LOGS)/layout_png.log 2>&1 || { tail -5 $(VIEWS_LOGS)/layout_png.log; exit 1; }

# VIEW CHECKS
# Each view against the final DEF and GDS and the sign-off run on the same
# database, the hand-off SDC in sta with the views alone, the chip's view of
# the lanes and the chain table against the hand-off netlist
.PHONY: check-views

check-views: views
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --gds $(VIEWS_GDS) \
	  --signoff-spef $(SIGNOFF_OUT)/parasitics --signoff $(SIGNOFF_OUT) --chains $(FLOW_DIR)/reports/06_chains.txt \
	  --libs $(foreach corner,$(VIEW_CORNERS),$(foreach lib,$(VIEW_LIBS_$(corner)),$(corner)=$(lib))) --threads $(THREADS) \
	  2>&1 | tee $(VIEWS_LOGS)/check_views.log
