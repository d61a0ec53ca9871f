# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_DEFINES = -D flow=$(FLOW_DIR)
# Files that the run reads besides the GDS and the hand-off netlist
LEVEL_INPUTS = $(FINAL_SYNTH)
CHECKS_DIR = $(FLOW_DIR)/checks
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# --record on the release build, whose figures runs/signoff.csv keeps
SIGNOFF_FLAGS ?=
# The clock checks read the parasitics that the sign-off run extracted, one
# file a corner under the names they expect, beside the run's own folder
SIGNOFF_SPEF_DIR = $(SIGNOFF_OUT)_spef
SIGNOFF_SPEF_slow = slow_1p08V_125C
SIGNOFF_SPEF_fast = fast_1p32V_m40C
# The simulations run on the hand-off netlist of the final database
FINAL_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
OWN_CHECKS = check-floorplan-final check-skew-schedule check-clock-tree check-hold-buffers \
  check-scan-shift-final check-xprop-final check-tm2 check-macro-diodes check-antenna-gds check-views

.PHONY: signoff signoff-level check-tools check-floorplan-final check-scan-shift-final check-xprop-final check-tm2 test-tm2 \
  check-macro-diodes check-antenna-gds test-antenna-gds

# Every stage of the base to GDS and its whole sign-off run with each of the
# project's own checks. Each check is run even when an earlier one fails, and
# a check that has no rule counts as failed. A metal-only change is signed
# off on its own with make signoff-eco CHANGE=NAME.
signoff:
	$(MAKE) check-tools
	$(MAKE) $(FLOW_DIR)/10_final.odb
	$(MAKE) signoff-level

# One level: its files, the sign-off run and the own checks. Only SIGNOFF
# PASS passes the run, which has a line of its own, so that make -n only
# prints it.
signoff-level:
	$(MAKE) $(FINAL_GDS) $(LEVEL_INPUTS) $(FINAL_NETLIST)
	@mkdir -p $(LOGS); signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(LOGS)/signoff.log || true
	@mkdir -p $(SIGNOFF_SPEF_DIR)
	ln -sf ../$(notdir $(SIGNOFF_OUT))/parasitics/$(SIGNOFF_SPEF_slow).spef $(SIGNOFF_SPEF_DIR)/slow.spef
	ln -sf ../$(notdir $(SIGNOFF_OUT))/parasitics/$(SIGNOFF_SPEF_fast).spef $(SIGNOFF_SPEF_DIR)/fast.spef
	@failed=""; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(LOGS)/signoff.log | tail -1 | cut -c9-); \
	[ "$$verdict" = PASS ] || failed=" signoff:$${verdict:-no-verdict}"; \
	for check in $(OWN_CHECKS); do \
	  if grep -q "No rule to make target '$$check'" <<< "$$($(MAKE) -n $$check 2>&1)"; then \
	    echo "MISSING $$check"; failed="$$failed $$check:missing"; \
	  elif ! $(MAKE) $$check FINAL_NETLIST=$(FINAL_NETLIST) CLOCK_CHECK_SPEF_DIR=$(SIGNOFF_SPEF_DIR); then \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGETS FAILED ($(SIGNOFF_CONFIG)):$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGETS PASSED ($(SIGNOFF_CONFIG))"

# TOOLS AND KIT
# Everything the release build and its checks use, found from PATH,
# PDK_ROOT and FLOW_HOME alone
REQUIRED_TOOLS = signoff yosys openroad sta verilator iverilog klayout python3 make patch diff cmp sha256sum
REQUIRED_FILES = $(KIT) $(FAST_LIBS) $(VIEW_LIBS_typ) $(CELL_GDS) $(MACRO_GDS) $(LAYER_MAP) $(RCX_RULES) $(ABC_SCRIPT) $(CARRY_MAP)

check-tools:
	@missing=""; \
	for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	yosys -p 'help read_slang' > /dev/null 2>&1 || missing="$$missing yosys:read_slang"; \
	python3 -c 'import klayout.db' > /dev/null 2>&1 || missing="$$missing python3:klayout.db"; \
	for file in $(REQUIRED_FILES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "TOOLS MISSING:$$missing"; exit 1; fi; \
	echo "TOOLS FOUND: $(words $(REQUIRED_TOOLS)) tools, read_slang, klayout.db, $(words $(REQUIRED_FILES)) kit files"

# FLOORPLAN TARGETS ON THE FINAL DATABASE
# The final database always carries the stitched chains. After a metal-only
# change, USED_SPARES names its used-spare list.
check-floorplan-final: $(FINAL_DB)
	@mkdir -p $(LOGS); CHECK_DB=$(FINAL_DB) SCAN_STITCHED=1 $(if $(FINAL_SPARES),USED_SPARES=$(FINAL_SPARES)) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_final.log

# SIMULATIONS OF THE FINAL NETLIST
# The netlist's rule may be read after this file
.SECONDEXPANSION:

# Each chain is flushed at the length that the stitching report gives it
check-scan-shift-final: $$(FINAL_NETLIST)
	@mkdir -p $(LOGS); python3 scripts/check_scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAIN_REPORT) \
	  --out $(CHECKS_DIR)/scan_shift 2>&1 | tee $(LOGS)/check_scan_shift_final.log

check-xprop-final: $$(FINAL_NETLIST)
	@mkdir -p $(LOGS); python3 scripts/check_xprop.py --netlist $(FINAL_NETLIST) --out $(CHECKS_DIR)/xprop 2>&1 \
	  | tee $(LOGS)/check_xprop_final.log

# TOPMETAL2 SPACING
check-tm2: $(FINAL_GDS)
	@mkdir -p $(LOGS); python3 scripts/check_tm2.py --top $(DESIGN) $< 2>&1 | tee $(LOGS)/check_tm2.log

# The check's own cases: each must give the verdict written beside it
test-tm2:
	@python3 tests/cases/tm2/make_cases.py build/tm2_cases
	@wrong=0; for case in build/tm2_cases/*.gds; do \
	  expected=$$(cat $${case%.gds}.expected); \
	  if python3 scripts/check_tm2.py $$case > $${case%.gds}.log 2>&1; then got=PASS; else got=FAIL; fi; \
	  echo "$$got $$(basename $$case .gds) (expected $$expected)"; \
	  [ "$$got" = "$$expected" ] || wrong=1; \
	done; exit $$wrong

# DIODES AT THE MACROS
check-macro-diodes: $(FINAL_DB)
	@mkdir -p $(LOGS); CHECK_DB=$(FINAL_DB) $(OPENROAD) scripts/check_macro_diodes.tcl 2>&1 | tee $(LOGS)/check_macro_diodes.log

# ANTENNAS IN THE GDS
# The kit's antenna deck counts a driver or diode on a net even where only a
# higher metal joins it to a gate. A copy of the deck made at run time counts
# each only from the metal that joins it, and reads the wires and gates
# inside the macros, which check_antennas does not see. It takes about 18
# minutes on the block.
ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
STRICT_DECK = $(CHECKS_DIR)/antenna_strict.drc
ANTENNA_THREADS = 8

$(STRICT_DECK): $(ANTENNA_DECK)
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(ANTENNA_DECK))'|" $< > $@

# One GDS through the strict deck into a report, whose path KLayout takes
# from the GDS's folder unless it is absolute
define strict_antenna
	rm -f $(3); klayout -b -r $(STRICT_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(3) \
	  -rd threads=$(ANTENNA_THREADS) > $(3:.lyrdb=.log) 2>&1 || { tail -5 $(3:.lyrdb=.log); exit 1; }
endef

check-antenna-gds: $(FINAL_GDS) $(STRICT_DECK)
	@mkdir -p $(LOGS)
	@$(call strict_antenna,$(FINAL_GDS),$(DESIGN),$(abspath $(CHECKS_DIR))/antenna_strict.lyrdb)
	@python3 scripts/check_antenna_gds.py $(CHECKS_DIR)/antenna_strict.lyrdb --deck $(STRICT_DECK) 2>&1 \
	  | tee $(LOGS)/check_antenna_gds.log

# The check's own cases: each must give the verdict written beside it
test-antenna-gds: $(STRICT_DECK)
	@python3 tests/cases/antenna/make_cases.py $(CELL_GDS) build/antenna_cases
	@wrong=0; for case in build/antenna_cases/*.gds; do \
	  expected=$$(cat $${case%.gds}.expected); \
	  $(call strict_antenna,$$case,antenna_case,$$PWD/$${case%.gds}.lyrdb); \
	  if python3 scripts/check_antenna_gds.py $${case%.gds}.lyrdb --deck $(STRICT_DECK) > $${case%.gds}.txt 2>&1; then got=PASS; else got=FAIL; fi; \
	  echo "$$got $$(basename $$case .gds) (expected $$expected)"; \
	  [ "$$got" = "$$expected" ] || wrong=1; \
	done; exit $$wrong
