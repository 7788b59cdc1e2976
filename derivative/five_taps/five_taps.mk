# Release 4.0: 3.0's product at five taps (six delay lines, nine SRAMs), laid out in its own outline

FIVE_TAPS_BUILD = build/gannet_sfb_five_taps
FIVE_TAPS_SOURCE = $(FIVE_TAPS_BUILD)/source
FIVE_TAPS_CONFIG = signoff/gannet_sfb_five_taps.toml
FIVE_TAPS_DESIGN = derivative/five_taps/design.json
FIVE_TAPS_PATCHES = derivative/five_taps/rtl.patch derivative/five_taps/model.patch
FIVE_TAPS_SETTINGS = derivative/five_taps/settings.tcl
FIVE_TAPS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIVE_TAPS_DESIGN)"))["files"]))')

# 3.0's flow in 4.0's build: spares ahead of scan stitching and the sizing stage after the timing ECO
FIVE_TAPS_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(FIVE_TAPS_BUILD) TAPS=5 \
                 RTL_FILES="$(FIVE_TAPS_RTL)" FLOW_SETTINGS=$(FIVE_TAPS_SETTINGS) SDC_FUNC=$(GRADE_SDC) \
                 STITCH_FROM=$(FIVE_TAPS_BUILD)/6_spares.odb FINAL_FROM=$(FIVE_TAPS_BUILD)/12_size.odb $(FIVE_TAPS_RESPONSE_FLOW)

# Sources of 4.0: 3.0's sources with the five-tap patches over them, and the tables and cases generated at 6.4 ns
FIVE_TAPS_ALL_PATCHES = $(LOW_POWER_BASE_PATCHES) $(LOW_POWER_PATCHES) $(DWELL32_PATCHES) $(FIVE_TAPS_PATCHES)
$(FIVE_TAPS_BUILD)/source.hash: $(FIVE_TAPS_ALL_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(GRADE_PERIOD_NS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 4.0 sources changed"; fi
$(FIVE_TAPS_SOURCE)/patched: $(FIVE_TAPS_BUILD)/source.hash
	$(call low_power_source,$(FIVE_TAPS_SOURCE),$(FIVE_TAPS_ALL_PATCHES))
	@echo "4.0: sources patched and generated in $(FIVE_TAPS_SOURCE)"

.PHONY: five-taps-source five-taps-synth five-taps five-taps-handoff five-taps-handoff-check five-taps-function \
        five-taps-equivalence five-taps-picture five-taps-own-checks five-taps-signoff five-taps-checksum \
        five-taps-spare-access five-taps-power five-taps-proofs five-taps-units five-taps-prototype-figures
five-taps-source: $(FIVE_TAPS_SOURCE)/patched

# Synthesis, and the layout to GDS. The pin stage takes 3.0's pins from its final DEF, so the 3.0 layout comes first.
five-taps-synth: five-taps-source
	@$(FIVE_TAPS_MAKE) synth
five-taps: five-taps-source dwell32
	@$(FIVE_TAPS_MAKE) gds

# Any one stage or target of the flow in 4.0's build, such as five-taps-stage-global_route
five-taps-stage-%: five-taps-source dwell32
	@$(FIVE_TAPS_MAKE) $*

# Hand-off views of 4.0, and their read-back against the 4.0 sign-off run
five-taps-handoff: five-taps
	@$(FIVE_TAPS_MAKE) handoff HANDOFF_FUNC_SDC=$(GRADE_SDC)
five-taps-handoff-check:
	@$(FIVE_TAPS_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/five_taps

# Sign-off groups of 4.0 that need only the sources
five-taps-function: five-taps-source
	$(SIGNOFF) run $(FIVE_TAPS_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/five_taps_function

# Routed netlist against 4.0's RTL
five-taps-equivalence: five-taps
	@$(FIVE_TAPS_MAKE) four-taps-equivalence-run

# Reach of the spare pins on 4.0's routed layout
five-taps-spare-access: five-taps
	@$(FIVE_TAPS_MAKE) check-spare-access

# 3.0's plan switch bench over 32 dwells on 4.0's RTL, and its mutants
five-taps-units: five-taps-source
	@verification/check_units_dwell32.sh $(FIVE_TAPS_BUILD)/units $(FIVE_TAPS_SOURCE)/rtl

# Crossing proofs on 4.0's crossing
five-taps-proofs: five-taps-source
	@verification/run_proofs.sh $(FIVE_TAPS_BUILD)/proofs $(FIVE_TAPS_SOURCE)/rtl

# Own checks of 4.0: the four-state run on its RTL, scan shift through every chain, the clock at both corners, the
# floorplan and scan, the routed netlist's equivalence to its RTL, the reach of every spare pin, the crossing proofs,
# 3.0's plan switch bench on 4.0's RTL, the case coverage at five taps, the ring compatibility with 3.0, 3.0's ring
# edge cases with their mutants, the group delay and the prototype figures
five-taps-own-checks: five-taps
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(FIVE_TAPS_BUILD)/four_state \
	  FOUR_STATE_RTL=$(FIVE_TAPS_SOURCE)/rtl FOUR_STATE_PERIOD_NS=$(GRADE_PERIOD_NS) || status=1; \
	$(FIVE_TAPS_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(FIVE_TAPS_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(FIVE_TAPS_BUILD)/scan_shift || status=1; \
	$(FIVE_TAPS_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(FIVE_TAPS_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(FIVE_TAPS_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory five-taps-equivalence || status=1; \
	$(MAKE) --no-print-directory five-taps-spare-access || status=1; \
	$(MAKE) --no-print-directory five-taps-proofs || status=1; \
	$(MAKE) --no-print-directory five-taps-units || status=1; \
	$(MAKE) --no-print-directory five-taps-case-coverage || status=1; \
	$(MAKE) --no-print-directory five-taps-compatibility || status=1; \
	$(MAKE) --no-print-directory five-taps-edge-cases-mutants || status=1; \
	$(MAKE) --no-print-directory five-taps-group-delay FIVE_TAPS_SIGNOFF_REPORT=$(SIGNOFF_OUT)/five_taps/report.json || status=1; \
	$(MAKE) --no-print-directory five-taps-prototype-figures || status=1; \
	exit $$status

# The whole of 4.0: layout, hand-off views, the full sign-off run and the own checks. The configuration freezes
# ports and pin order against 3.0's final DEF, so 3.0's layout comes first.
five-taps-signoff: five-taps-handoff dwell32
	@$(FIVE_TAPS_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory five-taps-checksum || status=1; \
	$(SIGNOFF) run $(FIVE_TAPS_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/five_taps || status=1; \
	$(MAKE) --no-print-directory five-taps-own-checks || status=1; \
	exit $$status

# Picture of the routed layout with the nine macros, the strip and the frame buffer's site marked
five-taps-picture: five-taps
	@$(PYTHON) scripts/bank_picture.py $(FIVE_TAPS_BUILD)/final/$(DESIGN).def $(FIVE_TAPS_BUILD)/$(DESIGN)_five_taps.png \
	  $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

# The rebuilt 4.0 layout against the final DEF of its release
five-taps-checksum:
	@sha256sum -c derivative/five_taps/release_4.0.sha256

# Power figures of 4.0: at full load on its own workload, whose stimulus is 3.0's, over the whole run and in its
# idle part
FIVE_TAPS_POWER_VIEWS = full_load whole_run idle
five-taps-power: five-taps
	@for view in $(FIVE_TAPS_POWER_VIEWS); do \
	  $(SIGNOFF) run signoff/power/gannet_sfb_five_taps_$$view.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/power_five_taps_$$view > $(FIVE_TAPS_BUILD)/power_$$view.log 2>&1; \
	  grep -E 'power_mw|SIGNOFF' $(FIVE_TAPS_BUILD)/power_$$view.log | tail -n 3; \
	done

# Prototype figures of the specification (window, branch sums, stopband, output bound, group delay) against the
# generator at three, four and five taps
five-taps-prototype-figures: five-taps-source dwell32-source
	@$(PYTHON) scripts/prototype_figures.py $(FIVE_TAPS_SOURCE) $(DWELL32_SOURCE) --check doc/prototype_figures.txt
