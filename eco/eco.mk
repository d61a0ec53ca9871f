# METAL-ONLY REVISION
# The RTL's revision synthesised for sign-off's equivalence, and its patch
# on spare cells routed on the base's final database
METAL_PARAMETERS = REVISION=1
METAL_PATCH = flow/metal_patch.tcl
METAL_BASE = $(FLOW_DIR)/10_final.odb

export METAL_PATCH METAL_BASE

.PHONY: metal metal-synth

metal: $(FLOW_DIR)/11_metal.odb
metal-synth: $(FLOW_DIR)/revision/01_synth.v

$(FLOW_DIR)/revision/01_synth.v: FORCE
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(FLOW_DIR)/revision TOP_PARAMETERS=$(METAL_PARAMETERS)

# PATCH AND ROUTE
$(FLOW_DIR)/11_metal.stamp: FORCE | $(METAL_BASE)
	$(call stamp,flow/metal.tcl $(METAL_PATCH) $(METAL_BASE) $(KIT),$(ROUTE_THREADS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_LAYER_ADJUSTMENTS))

# The stage writes the used-spare list, which only the floorplan check reads
$(FLOW_DIR)/11_metal.odb: export USED_SPARES = $(FLOW_DIR)/11_metal_spares.tsv
$(FLOW_DIR)/11_metal.odb: $(FLOW_DIR)/11_metal.stamp
	$(call run,metal,11_metal)

# GDS
$(FLOW_DIR)/11_metal_gds.stamp: FORCE | $(FLOW_DIR)/11_metal.odb
	$(call stamp,flow/gds.py $(FLOW_DIR)/11_metal.def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP),$(DESIGN))

$(FLOW_DIR)/11_metal.gds: $(FLOW_DIR)/11_metal_gds.stamp
	$(call stream,$(FLOW_DIR)/11_metal.def,11_metal_gds)

# TIMING OF THE BASE AND THE REVISION
# The post-route ECO stage's reports on both databases, with the worst paths
# through the nets that the patch reads or moves. Any need fails.
$(FLOW_DIR)/reports/11_metal_timing.txt: $(FLOW_DIR)/11_metal.odb flow/eco.tcl
	ECO_PATH_NETS=$(FLOW_DIR)/reports/11_metal_paths.txt $(MAKE) --no-print-directory eco-report ECO_REPORT_INPUT=$(METAL_BASE) ECO_REPORT_TAG=base
	ECO_PATH_NETS=$(FLOW_DIR)/reports/11_metal_paths.txt $(MAKE) --no-print-directory eco-report ECO_REPORT_INPUT=$(FLOW_DIR)/11_metal.odb ECO_REPORT_TAG=metal
	for tag in base metal; do grep -h '^path ' $(FLOW_DIR)/reports/09_eco_$${tag}_*.rpt | sed "s/^path /$$tag /"; done > $@.tmp
	mv $@.tmp $@

# WIRES OF THE TOUCHED NETS
$(FLOW_DIR)/reports/11_metal_wires.txt: $(FLOW_DIR)/11_metal.odb flow/metal_wires.py
	python3 flow/metal_wires.py --before $(FLOW_DIR)/10_final.def --after $(FLOW_DIR)/11_metal.def \
	  --touched $(FLOW_DIR)/reports/11_metal_touched.txt > $@.tmp
	mv $@.tmp $@

# SEARCH FOR THE ID READ
# The nets of the base's final netlist in the read data registers' cone that
# compute an ID read, as the patch's comment names them
METAL_LOCATE_LEAVES = psel=apb_psel=0.9 penable=apb_penable=0.9 pwrite=apb_pwrite=0.5 pready=net18534=0.1 \
  waiting=apb_front.waiting=0.1 $(foreach bit,2 3 4 5 6 7 8 9 10 11,a$(bit)=apb_paddr[$(bit)]=0.1)
METAL_LOCATE_TARGET = id_read=psel&penable&~pready&~waiting&~pwrite&~(a2|a3|a4|a5|a6|a7|a8|a9|a10|a11)

.PHONY: metal-locate

metal-locate:
	python3 flow/metal_locate.py --netlist $(VIEWS_DIR)/$(DESIGN).v --liberty $(word 1,$(VIEW_LIBS_typ)) \
	  --root 'apb_front.prdata[0]$$_DFFE_PN0P_/D' --root 'apb_front.prdata[1]$$_DFFE_PN0P_/D' --root 'apb_front.prdata[17]$$_DFFE_PN0P_/D' \
	  $(foreach leaf,$(METAL_LOCATE_LEAVES),--leaf '$(leaf)') --target '$(METAL_LOCATE_TARGET)'
