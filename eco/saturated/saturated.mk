# Release 1.1: the SATURATED counter, added by a functional ECO on the routed 1.0 block

SATURATED_BUILD = build/gannet_sfb_saturated
SATURATED_SOURCE = $(SATURATED_BUILD)/source
SATURATED_CONFIG = signoff/gannet_sfb_saturated.toml
SATURATED_DESIGN = eco/saturated/design.json
SATURATED_PATCHES = eco/saturated/rtl.patch eco/saturated/model.patch eco/saturated/bench.patch
SATURATED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SATURATED_DESIGN)"))["files"]))')
BASE_BUILD = build/$(DESIGN)
BASE_SOURCES = $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*'))

# The same flow in the ECO's own build folder, its timing ECO starting from the functional ECO
SATURATED_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(SATURATED_BUILD) \
                 RTL_FILES="$(SATURATED_RTL)" ECO_FROM=$(SATURATED_BUILD)/11_saturated.odb $(SATURATED_RESPONSE_FLOW)

# Patched copy of the 1.0 sources, made again when the content of a patch or a source changes
$(SATURATED_BUILD)/source.hash: $(SATURATED_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the patched sources changed"; fi
$(SATURATED_SOURCE)/patched: $(SATURATED_BUILD)/source.hash
	@rm -rf $(SATURATED_SOURCE) && mkdir -p $(SATURATED_SOURCE)
	@cp -r rtl model tb tests $(SATURATED_SOURCE)/
	@for patch in $(SATURATED_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(SATURATED_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "eco: 1.0 sources patched into $(SATURATED_SOURCE)"

# Patch logic, synthesized on its own
PATCH_DIR = $(SATURATED_BUILD)/patch
PATCH_NETLIST = $(PATCH_DIR)/sfb_saturated_patch.v
PATCH_FILES = $(SATURATED_SOURCE)/rtl/sfb_round_saturate.sv eco/saturated/patch_logic.sv
$(SATURATED_BUILD)/patch.hash: $(SATURATED_SOURCE)/patched eco/saturated/patch_logic.sv eco/saturated/patch_logic.sdc \
                               tools/synth_patch.tcl tools/tools.mk FORCE ; $(stamp)
$(PATCH_NETLIST): $(SATURATED_BUILD)/patch.hash
	@echo "synthesis of the SATURATED patch logic"
	@$(FLOW_ENV) PATCH_TOP=sfb_saturated_patch PATCH_DIR=$(PATCH_DIR) PATCH_FILES="$(PATCH_FILES)" \
	  PATCH_SDC=eco/saturated/patch_logic.sdc $(RUN_PATCH_SYNTH) > $(SATURATED_BUILD)/patch.log 2>&1; status=$$?; \
	grep -E '$(SYNTH_SUMMARY)' $(SATURATED_BUILD)/patch.log; exit $$status

# The start must be release 1.0's layout, byte for byte
$(SATURATED_BUILD)/start.checked: $(BASE_BUILD)/13_final.odb eco/saturated/release_1.0.sha256
	@mkdir -p $(@D)
	@sha256sum --quiet -c eco/saturated/release_1.0.sha256 \
	  || { echo "eco: the rebuilt 1.0 layout is not release 1.0's"; exit 1; }
	@echo "eco: the rebuilt 1.0 layout is release 1.0's" | tee $@

# Functional ECO on the routed 1.0 database
$(SATURATED_BUILD)/11_saturated.hash: $(SATURATED_BUILD)/start.checked $(BASE_BUILD)/13_final.odb $(PATCH_NETLIST) \
                                      eco/saturated/connections.tcl flow/functional_eco.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(SATURATED_BUILD)/11_saturated.odb: export PATCH_NETLIST := $(PATCH_NETLIST)
$(SATURATED_BUILD)/11_saturated.odb: export PATCH_CONNECTIONS := eco/saturated/connections.tcl
$(SATURATED_BUILD)/11_saturated.odb: $(SATURATED_BUILD)/11_saturated.hash
	$(call stage,functional_eco,11_saturated,$(BASE_BUILD)/13_final.odb)
	@cp $(BASE_BUILD)/floorplan.txt $(SATURATED_BUILD)/floorplan.txt

# The ECO's layout to GDS, and the patched RTL's netlist for the equivalence checks
.PHONY: saturated-source saturated saturated-handoff saturated-handoff-check saturated-own-checks saturated-function \
        saturated-unit saturated-equivalence saturated-equivalence-run
saturated-source: $(SATURATED_SOURCE)/patched
saturated: gds saturated-source
	@$(SATURATED_MAKE) synth gds

# Picture of the cells that the ECO added, over the 1.0 cells
.PHONY: saturated-picture
saturated-picture: saturated
	@$(PYTHON) scripts/eco_picture.py $(SATURATED_BUILD)/final/$(DESIGN).def $(SATURATED_BUILD)/$(DESIGN)_saturated_eco.png \
	  --start $(BASE_BUILD)/final/$(DESIGN).def $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

# Hand-off views of 1.1, and their read-back against the 1.1 sign-off run
saturated-handoff: saturated
	@$(SATURATED_MAKE) handoff
saturated-handoff-check:
	@$(SATURATED_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/saturated

# Own checks of 1.1: the four-state run on the patched RTL, scan shift at the new chain lengths, the clock at both
# corners, the floorplan, the unit benches of the new counter, and the routed netlist's equivalence
saturated-own-checks: saturated
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(SATURATED_BUILD)/four_state \
	  FOUR_STATE_RTL=$(SATURATED_SOURCE)/rtl || status=1; \
	$(SATURATED_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(SATURATED_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(SATURATED_BUILD)/scan_shift || status=1; \
	$(SATURATED_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(SATURATED_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(SATURATED_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory saturated-unit || status=1; \
	$(MAKE) --no-print-directory saturated-equivalence || status=1; \
	exit $$status

# The ECO's routed netlist proved equal to the patched RTL, with the scan enable and test mode held low
saturated-equivalence: saturated
	@$(SATURATED_MAKE) saturated-equivalence-run
saturated-equivalence-run:
	@$(FLOW_ENV) $(RUN_EQUIVALENCE) $(FINAL_DIR)/$(DESIGN).v $(FLOW_BUILD)/equivalence_final scan

# Unit benches of the new counter on the patched RTL
saturated-unit: saturated-source
	@$(RUN_UNIT_BENCH) $(SATURATED_SOURCE)/rtl $(SATURATED_BUILD)/unit

# Sign-off groups of 1.1 that need only the sources
saturated-function: saturated-source
	$(SIGNOFF) run $(SATURATED_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/saturated_function

# The whole of 1.1: the ECO's layout, hand-off views, the full sign-off run and the own checks
.PHONY: saturated-signoff
saturated-signoff: saturated-handoff
	@$(SATURATED_MAKE) power-sources
	@status=0; \
	sha256sum -c eco/saturated/release_1.1.sha256 || status=1; \
	$(SIGNOFF) run $(SATURATED_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/saturated || status=1; \
	$(MAKE) --no-print-directory saturated-own-checks || status=1; \
	exit $$status

