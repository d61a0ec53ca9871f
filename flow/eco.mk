# ECO ON THE ROUTED BLOCK
# Capacitance of the maximum and minimum RC against the kit's one rule set
ECO_CAP_SCALE_slow = 1.12
ECO_CAP_SCALE_fast = 0.88
# Root buffer of the read registers' branch, set later to meet the B_CLK offsets
ECO_READ_ROOT = readout_read_root
# Masters tried in place of a delay cell, and of a buffer that drives a long wire
ECO_DELAY_MASTERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ECO_PAIR_MASTERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Hold is repaired to this margin on extracted parasitics; rerouting the
# touched nets moved their slack by up to 36 ps (Post-route ECO, Earlier runs)
ECO_HOLD_MARGIN = 0.06
ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
# Buffer for a driver of the largest size that is still over its limits
ECO_BUFFER = sg13g2_buf_4

export ECO_CAP_SCALE_slow ECO_CAP_SCALE_fast ECO_READ_ROOT ECO_DELAY_MASTERS ECO_PAIR_MASTERS ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_BUFFER

# Band of the skew-schedule check, within which an offset needs no ECO
ECO_BAND = 0.1

export ECO_BAND

.PHONY: eco eco-repair

eco: $(FLOW_DIR)/09_eco.odb

$(FLOW_DIR)/09_eco.stamp: FORCE | $(FLOW_DIR)/09_route.odb
	$(call stamp,flow/eco.tcl flow/clock_arrival.tcl flow/skew_schedule.tcl $(SKEW_SCHEDULE) $(FLOW_DIR)/09_route.odb constraints/func.sdc constraints/shift.sdc $(KIT) $(FAST_LIBS) $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl,$(ECO_CAP_SCALE_slow) $(ECO_CAP_SCALE_fast) $(ECO_READ_ROOT) $(ECO_DELAY_MASTERS) $(ECO_PAIR_MASTERS) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL) $(ECO_BUFFER) $(ECO_BAND) $(SKEW_CELLS) $(SKEW_TOLERANCE) $(ROUTE_THREADS) $(ROUTE_ANTENNA_ROUNDS) $(ANTENNA_DIODE) $(GRT_LAYER_ADJUSTMENTS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

define eco_step
	@echo "eco $(1) $(2) $(3)"; start=$$(date +%s); \
	if ! ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) ECO_INPUT=$(4) ECO_TAG=$(5) ECO_OUTPUT=$(6) \
	  $(OPENROAD) flow/eco.tcl > $(LOGS)/09_eco_$(1)_$(2)$(if $(3),_$(3))$(if $(5),_$(5)).log 2>&1; then \
	  tail -5 $(LOGS)/09_eco_$(1)_$(2)$(if $(3),_$(3))$(if $(5),_$(5)).log; exit 1; fi; \
	echo "eco $(1) $(2) $(3) $(5): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/reports/09_eco_runtime.txt

endef

# Needs of one set of reports, one line each; a report without its verdict fails
define eco_needs
	@for mode in func shift; do for corner in slow fast; do \
	  grep -q '^needed: ' $(FLOW_DIR)/reports/09_eco_$(1)_$${mode}_$$corner.rpt \
	    || { echo "no verdict in 09_eco_$(1)_$${mode}_$$corner.rpt"; exit 1; }; \
	done; done
	@grep -h '^needed: ' $(FLOW_DIR)/reports/09_eco_$(1)_*.rpt | grep -v '^needed: nothing$$' > $(2) || true
endef

# Any need left in the after-reports stops the stage
define eco_left
	$(call eco_needs,after,$(FLOW_DIR)/reports/09_eco_left.txt)
	@if [ -s $(FLOW_DIR)/reports/09_eco_left.txt ]; then \
	  echo "eco: needs left after the ECO"; cat $(FLOW_DIR)/reports/09_eco_left.txt; exit 1; fi
endef

# NEEDS ON THE ROUTED BLOCK
# One report a mode and corner, one corner a session
$(FLOW_DIR)/reports/09_eco_needs.txt: $(FLOW_DIR)/09_eco.stamp
	@mkdir -p $(FLOW_DIR)/reports; rm -f $(FLOW_DIR)/reports/09_eco_runtime.txt
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call eco_step,report,$(mode),$(corner),$(FLOW_DIR)/09_route.odb,before)))
	$(call eco_needs,before,$@)

# A block that needs nothing is passed on unchanged. The repair has a line
# of its own, so that make -n only prints it.
$(FLOW_DIR)/09_eco.odb: $(FLOW_DIR)/reports/09_eco_needs.txt
	@[ -s $< ] || { cp $(FLOW_DIR)/09_route.odb $@; echo "eco: nothing needed, 09_eco.odb is 09_route.odb" | tee $(FLOW_DIR)/reports/09_eco.rpt; }
	@[ ! -s $< ] || { echo "eco: $$(wc -l < $<) needs"; cat $<; }
	@[ ! -s $< ] || $(MAKE) --no-print-directory eco-repair

# One session a step: the functional repairs on both corners from the
# extraction of a session of their own, then hold in shift mode and the
# incremental route, then the reports again, which must need nothing
eco-repair:
	$(call eco_step,parasitics,func,,$(FLOW_DIR)/09_route.odb,route)
	$(call eco_step,func,func,,$(FLOW_DIR)/09_route.odb,route,$(FLOW_DIR)/09_eco_func.odb)
	$(call eco_step,parasitics,shift,,$(FLOW_DIR)/09_eco_func.odb,func)
	$(call eco_step,shift,shift,,$(FLOW_DIR)/09_eco_func.odb,func,$(FLOW_DIR)/09_eco_routed.odb)
	@rm -f $(FLOW_DIR)/09_eco_route.spef.* $(FLOW_DIR)/09_eco_func.spef.*
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call eco_step,report,$(mode),$(corner),$(FLOW_DIR)/09_eco_routed.odb,after)))
	$(eco_left)
	mv $(FLOW_DIR)/09_eco_routed.odb $(FLOW_DIR)/09_eco.odb
	@echo "eco: every need of reports/09_eco_needs.txt met" | tee $(FLOW_DIR)/reports/09_eco.rpt
