# Release 2.0: the four-tap derivative, synthesized and laid out from its own RTL in its own outline

FOUR_TAPS_BUILD = build/gannet_sfb_four_taps
FOUR_TAPS_SOURCE = $(FOUR_TAPS_BUILD)/source
FOUR_TAPS_CONFIG = signoff/gannet_sfb_four_taps.toml
FOUR_TAPS_DESIGN = derivative/four_taps/design.json
FOUR_TAPS_PATCHES = derivative/four_taps/rtl.patch derivative/four_taps/model.patch
FOUR_TAPS_SETTINGS = derivative/four_taps/settings.tcl
FOUR_TAPS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOUR_TAPS_DESIGN)"))["files"]))')

# The same flow in the derivative's own build folder, at four taps, with its own settings over the shared ones
FOUR_TAPS_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(FOUR_TAPS_BUILD) TAPS=4 \
                 RTL_FILES="$(FOUR_TAPS_RTL)" FLOW_SETTINGS=$(FOUR_TAPS_SETTINGS) $(FOUR_TAPS_RESPONSE_FLOW)

# Sources of 2.0: the 1.0 sources with release 1.1's patches and then the derivative's, the prototype ROM and
# coefficients generated again at four taps by model/tables.py, and the bench's cases by model/make_cases.py.
# Made again when the content of a patch or a source changes.
$(FOUR_TAPS_BUILD)/source.hash: $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the four-tap sources changed"; fi
$(FOUR_TAPS_SOURCE)/patched: $(FOUR_TAPS_BUILD)/source.hash
	@rm -rf $(FOUR_TAPS_SOURCE) && mkdir -p $(FOUR_TAPS_SOURCE)
	@cp -r rtl model tb tests $(FOUR_TAPS_SOURCE)/
	@for patch in $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(FOUR_TAPS_SOURCE) < $$patch || { echo "four taps: $$patch does not apply"; exit 1; }; \
	done
	@cd $(FOUR_TAPS_SOURCE) && $(PYTHON) model/tables.py > tables.log 2>&1 || { cat tables.log; exit 1; }
	@cd $(FOUR_TAPS_SOURCE) && $(PYTHON) model/make_cases.py > cases.log 2>&1 || { tail -n 20 cases.log; exit 1; }
	@cd $(FOUR_TAPS_SOURCE) && $(PYTHON) model/tables.py --check && $(PYTHON) model/check_model.py \
	  && $(PYTHON) model/make_cases.py --check > /dev/null
	@touch $@
	@echo "four taps: sources generated in $(FOUR_TAPS_SOURCE)"

.PHONY: four-taps-source four-taps four-taps-synth four-taps-place four-taps-handoff four-taps-handoff-check \
        four-taps-own-checks four-taps-function four-taps-equivalence four-taps-picture four-taps-signoff
four-taps-source: $(FOUR_TAPS_SOURCE)/patched

# Synthesis, the placed trial, and the layout to GDS
four-taps-synth: four-taps-source
	@$(FOUR_TAPS_MAKE) synth
four-taps-place: four-taps-source
	@$(FOUR_TAPS_MAKE) detail_place picture
four-taps: four-taps-source
	@$(FOUR_TAPS_MAKE) gds

# Any one stage or target of the flow in the derivative's build, such as four-taps-stage-global_route
four-taps-stage-%: four-taps-source
	@$(FOUR_TAPS_MAKE) $*

# Hand-off views of 2.0, and their read-back against the 2.0 sign-off run
four-taps-handoff: four-taps
	@$(FOUR_TAPS_MAKE) handoff
four-taps-handoff-check:
	@$(FOUR_TAPS_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/four_taps

# Own checks of 2.0: the four-state run on its RTL, scan shift through every chain, the clock at both corners on
# the routed extraction, the floorplan, and the routed netlist's equivalence to its RTL
four-taps-own-checks: four-taps
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(FOUR_TAPS_BUILD)/four_state \
	  FOUR_STATE_RTL=$(FOUR_TAPS_SOURCE)/rtl || status=1; \
	$(FOUR_TAPS_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(FOUR_TAPS_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(FOUR_TAPS_BUILD)/scan_shift || status=1; \
	$(FOUR_TAPS_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(FOUR_TAPS_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(FOUR_TAPS_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory four-taps-equivalence || status=1; \
	exit $$status

four-taps-equivalence: four-taps
	@$(FOUR_TAPS_MAKE) four-taps-equivalence-run
.PHONY: four-taps-equivalence-run
four-taps-equivalence-run:
	@$(FLOW_ENV) $(RUN_EQUIVALENCE) $(FINAL_DIR)/$(DESIGN).v $(FLOW_BUILD)/equivalence_final scan

# The rebuilt 2.0 layout against the final DEF of its release
.PHONY: four-taps-checksum
four-taps-checksum:
	@sha256sum -c derivative/four_taps/release_2.0.sha256

# Picture of the routed layout
four-taps-picture: four-taps
	@$(FOUR_TAPS_MAKE) picture-final

# Sign-off groups of 2.0 that need only the sources
four-taps-function: four-taps-source
	$(SIGNOFF) run $(FOUR_TAPS_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/four_taps_function

# The whole of 2.0: layout, hand-off views, the full sign-off run and the own checks
four-taps-signoff: four-taps-handoff
	@$(FOUR_TAPS_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory four-taps-checksum || status=1; \
	$(SIGNOFF) run $(FOUR_TAPS_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/four_taps || status=1; \
	$(MAKE) --no-print-directory four-taps-own-checks || status=1; \
	exit $$status
