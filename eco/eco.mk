# METAL-ONLY REVISION
# Revision 1 is a metal-only change on release 1.2's final database. The
# revision's RTL, synthesised from the patched copy, serves sign-off's
# equivalence, and its patch on spare cells is routed on the base's wires.
ECO_FLOW = $(ECO_BUILD)/flow
METAL_BASE = $(FLOW_DIR)/10_final.odb
# sha256 of release 1.2's 10_final.odb (Gridiron-ZSE release 1.2 record)
BASE_SHA256 = 858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132

export ECO_FLOW METAL_BASE

.PHONY: metal metal-base metal-synth metal-gds metal-locate

metal: $(ECO_FLOW)/11_metal.odb
metal-gds: $(ECO_FLOW)/11_metal.gds

# BASE CHECK
# A base that a tool or script change has moved would take the change onto
# other base layers than release 1.2's, so it stops the stage. The stage
# names the base's database as an input and not as a prerequisite, since
# the base's own sign-off remakes its stamps beside this stage.
metal-base:
	@sum=$$(sha256sum $(METAL_BASE) | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_SHA256)" ]; then \
	  echo "BASE CHANGED: $(METAL_BASE) has sha256 $$sum, release 1.2's has $(BASE_SHA256)"; exit 1; fi; \
	echo "BASE IS RELEASE 1.2: $(METAL_BASE) sha256 $$sum"

# SYNTHESIS OF THE REVISION
# A rule of its own for the file would clash with the synthesis rule that
# the inner make reads for the same path
metal-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)"

# PATCH AND ROUTE
# The patch is applied on the base database and written as DEF. The touched
# nets are routed in scratch sessions that hold every other net, and their
# wires are spliced into the patched DEF. The final database is the patched
# one with those wires, and its DEF must equal the spliced DEF.
METAL_SCRIPTS = eco/metal.tcl eco/metal_patch.tcl eco/def_nets.tcl eco/metal_route.tcl eco/metal_splice.py eco/metal_final.tcl eco/rerouted_nets.py

$(ECO_FLOW)/11_metal.stamp: FORCE
	$(call stamp,$(METAL_SCRIPTS) $(METAL_BASE) $(KIT),$(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_LAYER_ADJUSTMENTS))

define metal_step
	@echo "metal $(2)"; if ! $(1) > $(ECO_FLOW)/logs/11_metal_$(2).log 2>&1; then tail -5 $(ECO_FLOW)/logs/11_metal_$(2).log; exit 1; fi

endef

$(ECO_FLOW)/11_metal.odb: export USED_SPARES = $(ECO_FLOW)/11_metal_spares.tsv
$(ECO_FLOW)/11_metal.odb: $(ECO_FLOW)/11_metal.stamp
	@$(MAKE) --no-print-directory metal-base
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
	@python3 eco/rerouted_nets.py --before $(FLOW_DIR)/10_final.def --after $(ECO_FLOW)/11_metal.def \
	  --touched $(ECO_FLOW)/reports/11_metal_touched.txt > $(ECO_FLOW)/reports/11_metal_rerouted.txt \
	  || { tail -3 $(ECO_FLOW)/reports/11_metal_rerouted.txt; rm -f $@; exit 1; }
	@tail -1 $(ECO_FLOW)/reports/11_metal_rerouted.txt
	@echo "metal: $$(( $$(date +%s) - $$(cat $(ECO_FLOW)/reports/11_metal_start.txt) )) s" | tee $(ECO_FLOW)/reports/11_metal_runtime.txt

# GDS
$(ECO_FLOW)/11_metal_gds.stamp: FORCE | $(ECO_FLOW)/11_metal.odb
	$(call stamp,flow/gds.py $(ECO_FLOW)/11_metal.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP),$(DESIGN))

$(ECO_FLOW)/11_metal.gds: $(ECO_FLOW)/11_metal_gds.stamp
	$(call stream,$(ECO_FLOW)/11_metal.def,11_metal_gds)

# TIMING OF THE BASE AND THE REVISION
# The post-route ECO stage's reports on both databases, with the worst paths
# through the nets that the patch reads or moves. Any need fails.
$(ECO_FLOW)/reports/11_metal_timing.txt: $(ECO_FLOW)/11_metal.odb flow/eco.tcl
	ECO_PATH_NETS=$(ECO_FLOW)/reports/11_metal_paths.txt $(MAKE) --no-print-directory eco-report ECO_REPORT_INPUT=$(METAL_BASE) ECO_REPORT_TAG=base
	ECO_PATH_NETS=$(ECO_FLOW)/reports/11_metal_paths.txt $(MAKE) --no-print-directory eco-report ECO_REPORT_INPUT=$(ECO_FLOW)/11_metal.odb ECO_REPORT_TAG=metal
	for tag in base metal; do grep -h '^path ' $(FLOW_DIR)/reports/09_eco_$${tag}_*.rpt | sed "s/^path /$$tag /"; done > $@.tmp
	mv $@.tmp $@

# SIGN-OFF OF THE REVISION
# The revision's own configuration, files, views and checks, with the base's
# build as the frozen start. The rerouted nets are listed from the DEFs that
# sign-off's frozen check wrote.
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco

.PHONY: signoff-eco

signoff-eco:
	$(MAKE) metal-base
	$(MAKE) signoff-level SIGNOFF_CONFIG=eco/$(DESIGN)_eco.toml SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	  SIGNOFF_DEFINES="-D flow=$(FLOW_DIR) -D eco=$(ECO_FLOW)" LEVEL_INPUTS="metal-synth $(ECO_FLOW)/reports/11_metal_timing.txt" \
	  FINAL_DB=$(ECO_FLOW)/11_metal.odb FINAL_DEF=$(ECO_FLOW)/11_metal.def FINAL_GDS=$(ECO_FLOW)/11_metal.gds \
	  FINAL_SPARES=$(ECO_FLOW)/11_metal_spares.tsv VIEWS_DIR=$(ECO_BUILD)/views LOGS=$(ECO_FLOW)/logs CHECKS_DIR=$(ECO_FLOW)/checks
	python3 eco/rerouted_nets.py --before $(ECO_SIGNOFF_OUT)/frozen/start.def --after $(ECO_SIGNOFF_OUT)/frozen/final.def \
	  --touched $(ECO_FLOW)/reports/11_metal_touched.txt | tee $(ECO_FLOW)/reports/11_metal_signoff_rerouted.txt

# SEARCH FOR THE ID READ
# The nets of the base's hand-off netlist in the read data registers' cone
# that compute an ID read, as the patch's comment names them
METAL_LOCATE_LEAVES = psel=apb_psel=0.9 penable=apb_penable=0.9 pwrite=apb_pwrite=0.5 pready=net18534=0.1 \
  waiting=apb_front.waiting=0.1 $(foreach bit,2 3 4 5 6 7 8 9 10 11,a$(bit)=apb_paddr[$(bit)]=0.1)
METAL_LOCATE_TARGET = id_read=psel&penable&~pready&~waiting&~pwrite&~(a2|a3|a4|a5|a6|a7|a8|a9|a10|a11)

metal-locate: $(VIEWS_DIR)/$(DESIGN).v
	python3 eco/metal_locate.py --netlist $(VIEWS_DIR)/$(DESIGN).v --liberty $(word 1,$(VIEW_LIBS_typ)) \
	  --root 'apb_front.prdata[0]$$_DFFE_PN0P_/D' --root 'apb_front.prdata[1]$$_DFFE_PN0P_/D' --root 'apb_front.prdata[17]$$_DFFE_PN0P_/D' \
	  $(foreach leaf,$(METAL_LOCATE_LEAVES),--leaf '$(leaf)') --target '$(METAL_LOCATE_TARGET)'
