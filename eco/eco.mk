# METAL-ONLY CHANGES
# A change on the base layers of the last all-layer release is a folder,
# eco/changes/NAME, that holds its patches to a copy of the sources, its
# netlist change on spare cells (metal_patch.tcl) and its own sign-off
# configuration. CHANGE=NAME names it. The change's RTL, synthesised from the
# patched copy, serves sign-off's equivalence, and its netlist change is
# routed on the base's wires.
CHANGE ?=
CHANGE_DIR ?= eco/changes/$(CHANGE)
CHANGE_CONFIG = $(CHANGE_DIR)/$(DESIGN)_eco.toml
ECO_BUILD = build/eco/$(CHANGE)
ECO_FLOW = $(ECO_BUILD)/flow
METAL_BASE = $(FLOW_DIR)/10_final.odb
METAL_BASE_DEF = $(FLOW_DIR)/10_final.def

include eco/source.mk

export CHANGE_DIR ECO_FLOW METAL_BASE

.PHONY: metal metal-change metal-base metal-synth metal-gds metal-locate base-manifest metal-spacing metal-clock-parasitics

metal: $(ECO_FLOW)/11_metal.odb $(ECO_FLOW)/reports/11_metal_spacing.txt $(ECO_FLOW)/reports/11_metal_clock_parasitics.txt
metal-gds: $(ECO_FLOW)/11_metal.gds

metal-change:
	@[ -n "$(CHANGE)" ] || { echo "NO CHANGE: name the change's folder under eco/changes with CHANGE=NAME"; exit 1; }
	@for file in metal_patch.tcl $(notdir $(CHANGE_CONFIG)); do \
	  [ -f $(CHANGE_DIR)/$$file ] || { echo "NO CHANGE: $(CHANGE_DIR)/$$file is missing"; exit 1; }; done

# BASE CHECK
# A base that a tool or script change has moved would take the change onto
# other base layers than the release's, so it stops the stage. BASE_SHA256 is
# the sha256 of release 2.2's 10_final.odb, which the release's record gives
# from its build (runs/release_2_2.rst). The stage names the base's database
# as an input and not as a prerequisite, since the base's own sign-off
# remakes its stamps beside it.
BASE_SHA256 ?= a479122c3a46bb3cdb04f396bd215d1c363bc46cafa5389450fafbbdd153ce9a

# The base's scripts, settings, constraints and sources as the release built
# them. A later change adds its own stages and checks beside them and edits
# none, so that make rebuilds the release's database. base-manifest writes
# the list at the release build, and every change checks it.
BASE_MANIFEST ?= eco/base_manifest.sha256
BASE_FILES = Makefile design.json $(shell find flow constraints -type f -not -path '*/__pycache__/*' | sort) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

metal-base:
	@if [ -z "$(BASE_SHA256)" ]; then echo "BASE UNKNOWN: BASE_SHA256 is not set"; exit 1; fi
	@sum=$$(sha256sum $(METAL_BASE) | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_SHA256)" ]; then \
	  echo "BASE CHANGED: $(METAL_BASE) has sha256 $$sum, the release's has $(BASE_SHA256)"; exit 1; fi; \
	echo "BASE IS THE RELEASE'S: $(METAL_BASE) sha256 $$sum"
	@[ -f $(BASE_MANIFEST) ] || { echo "BASE SCRIPTS UNKNOWN: no $(BASE_MANIFEST), which make base-manifest writes at the release"; exit 1; }
	@if ! failed=$$(sha256sum --check --quiet --strict $(BASE_MANIFEST) 2>&1); then \
	  echo "BASE SCRIPTS CHANGED since the release ($(BASE_MANIFEST)):"; echo "$$failed" | sed 's/^/  /'; exit 1; fi
	@listed=$$(cut -c67- $(BASE_MANIFEST) | sort); present=$$(printf '%s\n' $(BASE_FILES) | sort); \
	if [ "$$listed" != "$$present" ]; then \
	  echo "BASE SCRIPTS CHANGED since the release ($(BASE_MANIFEST)): files added or removed"; \
	  diff <(echo "$$listed") <(echo "$$present") | grep '^[<>]' | sed 's/^</  removed/; s/^>/  added  /'; exit 1; fi
	@echo "BASE SCRIPTS ARE THE RELEASE'S: $$(wc -l < $(BASE_MANIFEST)) files of $(BASE_MANIFEST)"

base-manifest:
	sha256sum $(BASE_FILES) > $(BASE_MANIFEST)

# SYNTHESIS OF THE CHANGE
# A rule of its own for the file would clash with the synthesis rule that
# the inner make reads for the same path
metal-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"

# PATCH AND ROUTE
# The patch is applied on the base database and written as DEF. The touched
# nets are routed in scratch sessions that hold every other net, and their
# wires are spliced into the patched DEF. The final database is the patched
# one with those wires, and its DEF must equal the spliced DEF.

# New wires keep three times the minimum spacing from every clock net. At the
# minimum, release 1.4's change moved five clock nets by 0.8 to 5.7 fF; at
# three times it moved none by more than 0.5 fF.
METAL_CLOCK_SPACING = 3

# Within this distance of a touched net's pin, in um, new wires keep the
# layer's minimum from clock nets alone. A pin may lie closer to a clock
# wire than the clock spacing, and the clock spacing grown around that wire
# would cover its access.
METAL_PIN_ACCESS_UM = 1.0

METAL_SCRIPTS = eco/metal.tcl eco/def_nets.tcl eco/clock_nets.tcl eco/pin_access.tcl eco/wire_shapes.tcl eco/metal_route.tcl eco/metal_splice.py \
  eco/metal_final.tcl eco/rerouted_nets.py scripts/spare_reach.tcl flow/clock_domains.tcl

$(ECO_FLOW)/11_metal.stamp: FORCE
	$(call stamp,$(METAL_SCRIPTS) $(CHANGE_DIR)/metal_patch.tcl $(METAL_BASE) $(KIT),$(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_LAYER_ADJUSTMENTS) $(METAL_CLOCK_SPACING) $(METAL_PIN_ACCESS_UM) $(SPARE_GATE_REACH) $(SPARE_FLOP_REACH))

define metal_step
	@echo "metal $(2)"; if ! $(1) > $(ECO_FLOW)/logs/11_metal_$(2).log 2>&1; then tail -5 $(ECO_FLOW)/logs/11_metal_$(2).log; exit 1; fi

endef

$(ECO_FLOW)/11_metal.odb: export USED_SPARES = $(ECO_FLOW)/11_metal_spares.tsv
$(ECO_FLOW)/11_metal.odb: export METAL_CLOCK_SPACING := $(METAL_CLOCK_SPACING)
$(ECO_FLOW)/11_metal.odb: export METAL_PIN_ACCESS_UM := $(METAL_PIN_ACCESS_UM)
$(ECO_FLOW)/11_metal.odb: $(ECO_FLOW)/11_metal.stamp
	@$(MAKE) --no-print-directory metal-change metal-base
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@date +%s > $(ECO_FLOW)/reports/11_metal_start.txt
	$(call metal_step,$(OPENROAD) eco/metal.tcl,patch)
	$(call metal_step,ROUTE_PASS=1 $(OPENROAD) eco/metal_route.tcl,route_1)
	@if [ -s $(ECO_FLOW)/reports/11_route_1_antenna_nets.txt ]; then \
	  echo "metal route_2: $$(wc -w < $(ECO_FLOW)/reports/11_route_1_antenna_nets.txt) nets past the antenna rule"; \
	  if ! ROUTE_PASS=2 $(OPENROAD) eco/metal_route.tcl > $(ECO_FLOW)/logs/11_metal_route_2.log 2>&1; then \
	    tail -5 $(ECO_FLOW)/logs/11_metal_route_2.log; exit 1; fi; \
	fi
	@echo "metal splice"; routed="--routed $(ECO_FLOW)/11_route_1.def $(ECO_FLOW)/reports/11_metal_touched.txt"; \
	if [ -s $(ECO_FLOW)/reports/11_route_1_antenna_nets.txt ]; then \
	  routed="$$routed --routed $(ECO_FLOW)/11_route_2.def $(ECO_FLOW)/reports/11_route_1_antenna_nets.txt"; fi; \
	if ! python3 eco/metal_splice.py --patched $(ECO_FLOW)/11_patched.def --touched $(ECO_FLOW)/reports/11_metal_touched.txt $$routed \
	  --out $(ECO_FLOW)/11_spliced.def > $(ECO_FLOW)/logs/11_metal_splice.log 2>&1; then tail -5 $(ECO_FLOW)/logs/11_metal_splice.log; exit 1; fi
	$(call metal_step,$(OPENROAD) eco/metal_final.tcl,final)
	@cmp -s $(ECO_FLOW)/11_metal.def $(ECO_FLOW)/11_spliced.def \
	  || { echo "11_metal.def differs from the spliced DEF"; rm -f $@; exit 1; }
	@python3 eco/rerouted_nets.py --before $(METAL_BASE_DEF) --after $(ECO_FLOW)/11_metal.def \
	  --touched $(ECO_FLOW)/reports/11_metal_touched.txt --clock-nets $(ECO_FLOW)/reports/11_metal_named_clocks.txt \
	  > $(ECO_FLOW)/reports/11_metal_rerouted.txt || { tail -3 $(ECO_FLOW)/reports/11_metal_rerouted.txt; rm -f $@; exit 1; }
	@tail -1 $(ECO_FLOW)/reports/11_metal_rerouted.txt
	@echo "metal: $$(( $$(date +%s) - $$(cat $(ECO_FLOW)/reports/11_metal_start.txt) )) s" | tee $(ECO_FLOW)/reports/11_metal_runtime.txt

# SPACING TO THE NON-DEFAULT RULES
# Every new wire keeps the spacing of each held net's non-default rule
metal-spacing: $(ECO_FLOW)/reports/11_metal_spacing.txt

$(ECO_FLOW)/reports/11_metal_spacing.txt: $(ECO_FLOW)/11_metal.odb eco/metal_spacing.tcl eco/clock_nets.tcl eco/pin_access.tcl eco/wire_shapes.tcl
	SPACING_DB=$< SPACING_DEF=$(ECO_FLOW)/11_metal.def SPACING_CLOCK=$(METAL_CLOCK_SPACING) SPACING_PIN_ACCESS=$(METAL_PIN_ACCESS_UM) SPACING_NETS=$(ECO_FLOW)/reports/11_metal_touched.txt $(OPENROAD) eco/metal_spacing.tcl > $@.tmp 2>&1 \
	  || { tail -12 $@.tmp; exit 1; }
	@tail -1 $@.tmp
	@mv $@.tmp $@

# CLOCK PARASITICS
# Each clock net's extracted capacitance and coupling on the changed block
# against the base. At slow, 1 fF moves a clock arrival by about 1.1 ps where
# sg13g2_buf_4, the tree's weakest buffer, drives the net, an eighth of the
# block's worst hold slack of 8.5 ps.
CLOCK_CAP_TOLERANCE_FF = 1.0

define metal_extract
	@mkdir -p $(ECO_FLOW)/logs
	EXTRACT_DB=$(1) EXTRACT_SPEF=$(2).tmp EXTRACT_CLOCKS=$(3) $(OPENROAD) eco/metal_extract.tcl > $(ECO_FLOW)/logs/$(notdir $(2)).log 2>&1 \
	  || { tail -5 $(ECO_FLOW)/logs/$(notdir $(2)).log; exit 1; }
	@mv $(2).tmp $(2)
endef

# The base is extracted after the stage, which has checked it
$(ECO_FLOW)/base.spef: $(ECO_FLOW)/11_metal.odb eco/metal_extract.tcl eco/clock_nets.tcl
	$(call metal_extract,$(METAL_BASE),$@,$(ECO_FLOW)/base_clocks.txt)

$(ECO_FLOW)/11_metal.spef: $(ECO_FLOW)/11_metal.odb eco/metal_extract.tcl eco/clock_nets.tcl
	$(call metal_extract,$<,$@,$(ECO_FLOW)/11_metal_clocks.txt)

metal-clock-parasitics: $(ECO_FLOW)/reports/11_metal_clock_parasitics.txt

$(ECO_FLOW)/reports/11_metal_clock_parasitics.txt: $(ECO_FLOW)/base.spef $(ECO_FLOW)/11_metal.spef eco/compare_clock_parasitics.py
	python3 eco/compare_clock_parasitics.py --base $(ECO_FLOW)/base.spef --base-clocks $(ECO_FLOW)/base_clocks.txt \
	  --changed $(ECO_FLOW)/11_metal.spef --changed-clocks $(ECO_FLOW)/11_metal_clocks.txt \
	  --tolerance-ff $(CLOCK_CAP_TOLERANCE_FF) > $@.tmp || { cat $@.tmp; exit 1; }
	@tail -1 $@.tmp
	@mv $@.tmp $@

# GDS
$(ECO_FLOW)/11_metal_gds.stamp: FORCE | $(ECO_FLOW)/11_metal.odb
	$(call stamp,flow/gds.py $(ECO_FLOW)/11_metal.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP),$(DESIGN))

$(ECO_FLOW)/11_metal.gds: $(ECO_FLOW)/11_metal_gds.stamp
	$(call stream,$(ECO_FLOW)/11_metal.def,11_metal_gds)

# TIMING OF THE BASE AND THE CHANGE
# The post-route ECO stage's reports on both databases, with the worst paths
# through the nets that the patch reads or moves. Any need fails, but for one
# kind on the change. The reports count every clocked spare flop as a need,
# since the base leaves each spare clock gate disabled, and a flop of the
# patch is clocked through the gate that the patch enables. So the change's
# lines of that kind for the flops in the used-spare list are accepted.
METAL_NEEDS = $(FLOW_DIR)/reports/09_eco_metal_needs.txt

$(ECO_FLOW)/reports/11_metal_timing.txt: $(ECO_FLOW)/11_metal.odb flow/eco.tcl
	ECO_PATH_NETS=$(ECO_FLOW)/reports/11_metal_paths.txt $(MAKE) --no-print-directory eco-report ECO_REPORT_INPUT=$(METAL_BASE) ECO_REPORT_TAG=base
	@rm -f $(METAL_NEEDS)
	-ECO_PATH_NETS=$(ECO_FLOW)/reports/11_metal_paths.txt $(MAKE) --no-print-directory eco-report ECO_REPORT_INPUT=$(ECO_FLOW)/11_metal.odb ECO_REPORT_TAG=metal
	@[ -f $(METAL_NEEDS) ] || { echo "metal timing: the reports on $(ECO_FLOW)/11_metal.odb wrote no $(METAL_NEEDS)"; exit 1; }
	@awk -F'\t' 'NR > 1 && $$2 == "flop" { print " clock-tree " $$1 "/CLK is a spare flop on " }' $(ECO_FLOW)/11_metal_spares.tsv | sort -u > $@.flops
	@left=$$(grep -v -F -f $@.flops $(METAL_NEEDS)); accepted=$$(grep -c -F -f $@.flops $(METAL_NEEDS)); rm -f $@.flops; \
	if [ -n "$$left" ]; then echo "metal timing: needs of the change on $(ECO_FLOW)/11_metal.odb"; echo "$$left"; exit 1; fi; \
	echo "metal timing: nothing needed on $(ECO_FLOW)/11_metal.odb but $$accepted clocked spare flop lines of the patch's flops"
	for tag in base metal; do grep -h '^path ' $(FLOW_DIR)/reports/09_eco_$${tag}_*.rpt | sed "s/^path /$$tag /"; done > $@.tmp
	mv $@.tmp $@

# SIGN-OFF OF THE CHANGE
# The change's own configuration, files, views and checks, with the base's
# build as the frozen start. The stage writes the goal on rerouted nets from
# its touched nets, and the rerouted nets are listed again from the DEFs that
# sign-off's frozen check wrote.
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco_$(CHANGE)

.PHONY: signoff-eco

signoff-eco: metal-change
	$(MAKE) metal-base
	$(MAKE) signoff-level SIGNOFF_CONFIG=$(CHANGE_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  SIGNOFF_DEFINES="-D flow=$(FLOW_DIR) -D eco=$(ECO_FLOW)" LEVEL_INPUTS="metal-synth $(ECO_FLOW)/reports/11_metal_timing.txt" \
	  OWN_CHECKS="$(OWN_CHECKS) metal-spacing metal-clock-parasitics" \
	  FINAL_DB=$(ECO_FLOW)/11_metal.odb FINAL_DEF=$(ECO_FLOW)/11_metal.def FINAL_GDS=$(ECO_FLOW)/11_metal.gds \
	  FINAL_SPARES=$(ECO_FLOW)/11_metal_spares.tsv VIEWS_DIR=$(ECO_BUILD)/views LOGS=$(ECO_FLOW)/logs CHECKS_DIR=$(ECO_FLOW)/checks
	python3 eco/rerouted_nets.py --before $(ECO_SIGNOFF_OUT)/frozen/start.def --after $(ECO_SIGNOFF_OUT)/frozen/final.def \
	  --touched $(ECO_FLOW)/reports/11_metal_touched.txt --clock-nets $(ECO_FLOW)/reports/11_metal_named_clocks.txt \
	  | tee $(ECO_FLOW)/reports/11_metal_signoff_rerouted.txt

# SEARCH IN THE BASE'S NETLIST
# The nets of the base's hand-off netlist that compute a function of named
# nets in the cone of named pins, for a patch to read. LOCATE_ARGS gives the
# roots, leaves and target of eco/metal_locate.py.
LOCATE_ARGS ?=

metal-locate: $(VIEWS_DIR)/$(DESIGN).v
	@[ -n "$(LOCATE_ARGS)" ] || { echo "metal-locate: LOCATE_ARGS gives no --root, --leaf and --target"; exit 1; }
	python3 eco/metal_locate.py --netlist $(VIEWS_DIR)/$(DESIGN).v --liberty $(word 1,$(VIEW_LIBS_typ)) $(LOCATE_ARGS)
