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
