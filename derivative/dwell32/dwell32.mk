# Release 3.0: 2.4's product with a hop plan of 32 dwells in two plan-table banks, laid out in its own outline

DWELL32_BUILD = build/gannet_sfb_dwell32
DWELL32_SOURCE = $(DWELL32_BUILD)/source
DWELL32_CONFIG = signoff/gannet_sfb_dwell32.toml
DWELL32_DESIGN = derivative/dwell32/design.json
DWELL32_PATCHES = derivative/dwell32/rtl.patch derivative/dwell32/model.patch
DWELL32_SETTINGS = derivative/dwell32/settings.tcl
DWELL32_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DWELL32_DESIGN)"))["files"]))')

# 2.4's flow in 3.0's build: spares ahead of scan stitching and the sizing stage after the timing ECO
DWELL32_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(DWELL32_BUILD) TAPS=4 \
               RTL_FILES="$(DWELL32_RTL)" FLOW_SETTINGS=$(DWELL32_SETTINGS) SDC_FUNC=$(GRADE_SDC) \
               STITCH_FROM=$(DWELL32_BUILD)/6_spares.odb FINAL_FROM=$(DWELL32_BUILD)/12_size.odb $(DWELL32_RESPONSE_FLOW)

# Sources of 3.0: 2.4's sources with the 32-dwell patches over them, and the tables and cases generated at 6.4 ns
$(DWELL32_BUILD)/source.hash: $(LOW_POWER_BASE_PATCHES) $(LOW_POWER_PATCHES) $(DWELL32_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(GRADE_PERIOD_NS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 3.0 sources changed"; fi
$(DWELL32_SOURCE)/patched: $(DWELL32_BUILD)/source.hash
	$(call low_power_source,$(DWELL32_SOURCE),$(LOW_POWER_BASE_PATCHES) $(LOW_POWER_PATCHES) $(DWELL32_PATCHES))
	@echo "3.0: sources patched and generated in $(DWELL32_SOURCE)"

.PHONY: dwell32-source dwell32-synth dwell32 dwell32-handoff dwell32-handoff-check dwell32-function \
        dwell32-equivalence dwell32-picture dwell32-own-checks dwell32-signoff dwell32-checksum dwell32-spare-access \
        dwell32-power dwell32-proofs dwell32-units
dwell32-source: $(DWELL32_SOURCE)/patched

# Synthesis, and the layout to GDS. The pin stage takes 2.4's pins from its final DEF, so the 2.4 layout comes first.
dwell32-synth: dwell32-source
	@$(DWELL32_MAKE) synth
dwell32: dwell32-source low-power
	@$(DWELL32_MAKE) gds

# Any one stage or target of the flow in 3.0's build, such as dwell32-stage-global_route
dwell32-stage-%: dwell32-source low-power
	@$(DWELL32_MAKE) $*

# Hand-off views of 3.0, and their read-back against the 3.0 sign-off run
dwell32-handoff: dwell32
	@$(DWELL32_MAKE) handoff HANDOFF_FUNC_SDC=$(GRADE_SDC)
dwell32-handoff-check:
	@$(DWELL32_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/dwell32

# Sign-off groups of 3.0 that need only the sources
dwell32-function: dwell32-source
	$(SIGNOFF) run $(DWELL32_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/dwell32_function

# Routed netlist against 3.0's RTL
dwell32-equivalence: dwell32
	@$(DWELL32_MAKE) four-taps-equivalence-run

# Reach of the spare pins on 3.0's routed layout
dwell32-spare-access: dwell32
	@$(DWELL32_MAKE) check-spare-access

# Plan switch bench over 3.0's 32 dwells, and its mutants
dwell32-units: dwell32-source
	@verification/check_units_dwell32.sh $(DWELL32_BUILD)/units $(DWELL32_SOURCE)/rtl

# Crossing proofs on 3.0's crossing
dwell32-proofs: dwell32-source
	@verification/run_proofs.sh $(DWELL32_BUILD)/proofs $(DWELL32_SOURCE)/rtl

# Own checks of 3.0: the four-state run on its RTL, scan shift through every chain, the clock at both corners, the
# floorplan and scan, the routed netlist's equivalence to its RTL, the reach of every spare pin, the crossing proofs,
# the plan switch bench, the ring edge cases with their mutants and the ring compatibility with 2.4
dwell32-own-checks: dwell32
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(DWELL32_BUILD)/four_state \
	  FOUR_STATE_RTL=$(DWELL32_SOURCE)/rtl FOUR_STATE_PERIOD_NS=$(GRADE_PERIOD_NS) || status=1; \
	$(DWELL32_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(DWELL32_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(DWELL32_BUILD)/scan_shift || status=1; \
	$(DWELL32_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(DWELL32_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(DWELL32_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory dwell32-equivalence || status=1; \
	$(MAKE) --no-print-directory dwell32-spare-access || status=1; \
	$(MAKE) --no-print-directory dwell32-proofs || status=1; \
	$(MAKE) --no-print-directory dwell32-units || status=1; \
	$(MAKE) --no-print-directory dwell32-edge-cases-mutants || status=1; \
	$(MAKE) --no-print-directory dwell32-compatibility || status=1; \
	exit $$status

# The whole of 3.0: layout, hand-off views, the full sign-off run and the own checks. The configuration freezes
# ports and pin order against 2.4's final DEF, so 2.4's layout comes first.
dwell32-signoff: dwell32-handoff low-power
	@$(DWELL32_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory dwell32-checksum || status=1; \
	$(SIGNOFF) run $(DWELL32_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dwell32 || status=1; \
	$(MAKE) --no-print-directory dwell32-own-checks || status=1; \
	exit $$status

# The rebuilt 3.0 layout against the final DEF of its release
dwell32-checksum:
	@sha256sum -c derivative/dwell32/release_3.0.sha256

# Power figures of 3.0: at full load on its own workload and on 2.4's, over the whole run and in its idle part
DWELL32_POWER_VIEWS = full_load full_load_2_4 whole_run idle
dwell32-power: dwell32
	@for view in $(DWELL32_POWER_VIEWS); do \
	  $(SIGNOFF) run signoff/power/gannet_sfb_dwell32_$$view.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/power_dwell32_$$view > $(DWELL32_BUILD)/power_$$view.log 2>&1; \
	  grep -E 'power_mw|SIGNOFF' $(DWELL32_BUILD)/power_$$view.log | tail -n 3; \
	done

# Picture of the routed layout with the two plan banks and the strip between them marked (doc/images holds a copy)
dwell32-picture: dwell32
	@$(PYTHON) scripts/bank_picture.py $(DWELL32_BUILD)/final/$(DESIGN).def $(DWELL32_BUILD)/$(DESIGN)_dwell32.png \
	  $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))
