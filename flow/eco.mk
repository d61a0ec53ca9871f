# ECO ON THE ROUTED BLOCK
# Capacitance of the maximum and minimum RC against the kit's one rule set
ECO_CAP_SCALE_slow = 1.12
ECO_CAP_SCALE_fast = 0.88
ECO_CAP_SCALE_typical = 1.0
TYPICAL_LIBS = $(VIEW_LIBS_typ)
# Root buffer of the read registers' branch, set later to meet the B_CLK offsets
ECO_READ_ROOT = readout_read_root
# Masters tried in place of a delay cell, and of a buffer that drives a long wire
ECO_DELAY_MASTERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ECO_PAIR_MASTERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Hold below its target is a need. The repair aims at a larger margin on
# extracted parasitics, since rerouting the touched nets moved their slack by
# up to 36 ps (Post-route ECO, Earlier runs). The target keeps 10 ps over
# sign-off's goal of 0.020 ns for the difference between this stage's
# extraction and sign-off's (Gridiron-ZSE plan, Hold margin).
ECO_HOLD_TARGET = 0.03
ECO_HOLD_MARGIN = 0.06
ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
# Buffer for a driver of the largest size that is still over its limits
ECO_BUFFER = sg13g2_buf_4

export ECO_CAP_SCALE_slow ECO_CAP_SCALE_fast ECO_CAP_SCALE_typical TYPICAL_LIBS ECO_READ_ROOT ECO_DELAY_MASTERS ECO_PAIR_MASTERS
export ECO_HOLD_TARGET ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_BUFFER

# NEEDS
# Sign-off judges typical too, and clock-pin slew only there
ECO_CORNERS = slow fast typical
# Sign-off's limits that no library or constraint states: clock-pin slew at
# typical, and the registers on port paths within a share of their clock's
# period or a time of the mean arrival, whichever is larger, as it allows a
# block with macros
ECO_CLOCK_SLEW = 0.150
ECO_PORT_SKEW_SHARE = 0.03
ECO_PORT_SKEW_FLOOR = 0.5
# Kinds of need that the repair steps meet. Any other stops the stage before
# them, since no step would change it.
ECO_REPAIRS = offset setup hold slew capacitance fanout

export ECO_CLOCK_SLEW ECO_PORT_SKEW_SHARE ECO_PORT_SKEW_FLOOR

.PHONY: eco eco-repair eco-report

eco: $(FLOW_DIR)/09_eco.odb

$(FLOW_DIR)/09_eco.stamp: FORCE | $(FLOW_DIR)/09_route.odb
	$(call stamp,flow/eco.tcl flow/macro_diodes.tcl flow/clock_arrival.tcl flow/skew_schedule.tcl $(SKEW_SCHEDULE) $(FLOW_DIR)/09_route.odb constraints/func.sdc constraints/shift.sdc $(KIT) $(FAST_LIBS) $(TYPICAL_LIBS) $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl,$(ECO_CAP_SCALE_slow) $(ECO_CAP_SCALE_fast) $(ECO_CAP_SCALE_typical) $(ECO_READ_ROOT) $(ECO_DELAY_MASTERS) $(ECO_PAIR_MASTERS) $(ECO_HOLD_TARGET) $(ECO_HOLD_MARGIN) $(ECO_HOLD_CELL) $(ECO_BUFFER) $(ECO_CORNERS) $(ECO_CLOCK_SLEW) $(ECO_PORT_SKEW_SHARE) $(ECO_PORT_SKEW_FLOOR) $(ECO_REPAIRS) $(SKEW_BAND) $(OFFSET_LIMIT) $(LANE_OFFSET_NEED_FAST) $(CLOCK_SKEW_LIMIT) $(INSERTION_LIMIT) $(SHIFT_BALANCE_slow) $(SHIFT_BALANCE_fast) $(HOLD_BUFFER_LIMIT) $(SKEW_CELLS) $(SKEW_TOLERANCE) $(ROUTE_THREADS) $(ROUTE_ANTENNA_ROUNDS) $(ANTENNA_DIODE) $(MACRO_DIODE_REACH) $(MACRO_HALO) $(GRT_LAYER_ADJUSTMENTS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE))

define eco_step
	@echo "eco $(1) $(2) $(3)"; start=$$(date +%s); \
	if ! ECO_STEP=$(1) ECO_MODE=$(2) ECO_CORNER=$(3) ECO_INPUT=$(4) ECO_TAG=$(5) ECO_OUTPUT=$(6) \
	  $(OPENROAD) flow/eco.tcl > $(LOGS)/09_eco_$(1)_$(2)$(if $(3),_$(3))$(if $(5),_$(5)).log 2>&1; then \
	  tail -5 $(LOGS)/09_eco_$(1)_$(2)$(if $(3),_$(3))$(if $(5),_$(5)).log; exit 1; fi; \
	echo "eco $(1) $(2) $(3) $(5): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/reports/09_eco_runtime.txt

endef

# One report of a database for each mode and corner, one session each
define eco_reports
	$(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(call eco_step,report,$(mode),$(corner),$(1),$(2))))
endef

# Needs of one set of reports, one line each; a report without its verdict fails
define eco_needs
	@for mode in func shift; do for corner in $(ECO_CORNERS); do \
	  grep -q '^needed: ' $(FLOW_DIR)/reports/09_eco_$(1)_$${mode}_$$corner.rpt \
	    || { echo "no verdict in 09_eco_$(1)_$${mode}_$$corner.rpt"; exit 1; }; \
	done; done
	@for mode in func shift; do for corner in $(ECO_CORNERS); do \
	  grep '^needed: ' $(FLOW_DIR)/reports/09_eco_$(1)_$${mode}_$$corner.rpt; \
	done; done | grep -v '^needed: nothing$$' > $(2) || true
endef

# Any need left in the after-reports stops the stage
define eco_left
	$(call eco_needs,after,$(FLOW_DIR)/reports/09_eco_left.txt)
	@if [ -s $(FLOW_DIR)/reports/09_eco_left.txt ]; then \
	  echo "eco: needs left after the ECO"; cat $(FLOW_DIR)/reports/09_eco_left.txt; exit 1; fi
endef

# NEEDS ON THE ROUTED BLOCK
$(FLOW_DIR)/reports/09_eco_needs.txt: $(FLOW_DIR)/09_eco.stamp
	@mkdir -p $(FLOW_DIR)/reports; rm -f $(FLOW_DIR)/reports/09_eco_runtime.txt
	$(call eco_reports,$(FLOW_DIR)/09_route.odb,before)
	$(call eco_needs,before,$@)

# A block that needs nothing is passed on unchanged. A need of a kind that
# no step repairs stops the stage at once. The repair has a line of its own,
# so that make -n only prints it.
$(FLOW_DIR)/09_eco.odb: $(FLOW_DIR)/reports/09_eco_needs.txt
	@[ -s $< ] || { cp $(FLOW_DIR)/09_route.odb $@; echo "eco: nothing needed, 09_eco.odb is 09_route.odb" | tee $(FLOW_DIR)/reports/09_eco.rpt; }
	@[ ! -s $< ] || { echo "eco: $$(wc -l < $<) needs"; cat $<; }
	@repairs="$(ECO_REPAIRS)"; if grep -v -E "^needed: \S+ \S+ ($${repairs// /|}) " $< > $(FLOW_DIR)/reports/09_eco_unrepaired.txt; then \
	  echo "eco: needs that no step of the stage repairs"; cat $(FLOW_DIR)/reports/09_eco_unrepaired.txt; exit 1; fi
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
	$(call eco_reports,$(FLOW_DIR)/09_eco_routed.odb,after)
	$(eco_left)
	mv $(FLOW_DIR)/09_eco_routed.odb $(FLOW_DIR)/09_eco.odb
	@echo "eco: every need of reports/09_eco_needs.txt met" | tee $(FLOW_DIR)/reports/09_eco.rpt

# NEEDS OF ANY DATABASE
# The stage's reports on ECO_REPORT_INPUT under the name ECO_REPORT_TAG,
# which fail on any need
ECO_REPORT_INPUT ?= $(FLOW_DIR)/10_final.odb
ECO_REPORT_TAG ?= final

eco-report:
	@mkdir -p $(FLOW_DIR)/reports $(LOGS)
	$(call eco_reports,$(ECO_REPORT_INPUT),$(ECO_REPORT_TAG))
	$(call eco_needs,$(ECO_REPORT_TAG),$(FLOW_DIR)/reports/09_eco_$(ECO_REPORT_TAG)_needs.txt)
	@if [ -s $(FLOW_DIR)/reports/09_eco_$(ECO_REPORT_TAG)_needs.txt ]; then \
	  echo "eco-report: $$(wc -l < $(FLOW_DIR)/reports/09_eco_$(ECO_REPORT_TAG)_needs.txt) needs on $(ECO_REPORT_INPUT)"; \
	  cat $(FLOW_DIR)/reports/09_eco_$(ECO_REPORT_TAG)_needs.txt; exit 1; fi
	@echo "eco-report: nothing needed on $(ECO_REPORT_INPUT)"
