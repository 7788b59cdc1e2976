# Release 2.1: the four-tap product at 156.25 MHz, in 2.0's outline with 2.0's pins

GRADE_BUILD = build/gannet_sfb_four_taps_156
GRADE_SOURCE = $(GRADE_BUILD)/source
GRADE_CONFIG = signoff/gannet_sfb_four_taps_156.toml
GRADE_DESIGN = derivative/four_taps_156/design.json
GRADE_PATCHES =
GRADE_SETTINGS = derivative/four_taps_156/settings.tcl
GRADE_SDC = constraints/gannet_sfb_func_156.sdc
GRADE_PERIOD_NS = 6.4
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

# The same flow in the grade's own build folder, at four taps and 6.4 ns, with its own settings over the shared ones
GRADE_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) TAPS=4 \
             RTL_FILES="$(GRADE_RTL)" FLOW_SETTINGS=$(GRADE_SETTINGS) SDC_FUNC=$(GRADE_SDC) $(GRADE_RESPONSE_FLOW)

# Sources of 2.1: 2.0's sources with the grade's patches over them, the tables generated at four taps and the
# bench's cases at the grade's clock ratio. Made again when the content of a patch or a source changes.
$(GRADE_BUILD)/source.hash: $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES) $(GRADE_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(GRADE_PERIOD_NS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 2.1 sources changed"; fi
$(GRADE_SOURCE)/patched: $(GRADE_BUILD)/source.hash
	@rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	@cp -r rtl model tb tests $(GRADE_SOURCE)/
	@for patch in $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES) $(GRADE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$patch || { echo "2.1: $$patch does not apply"; exit 1; }; \
	done
	@cd $(GRADE_SOURCE) && $(PYTHON) model/tables.py > tables.log 2>&1 || { cat tables.log; exit 1; }
	@cd $(GRADE_SOURCE) && $(PYTHON) model/make_cases.py --sample-period-ns $(GRADE_PERIOD_NS) > cases.log 2>&1 \
	  || { tail -n 20 cases.log; exit 1; }
	@cd $(GRADE_SOURCE) && $(PYTHON) model/tables.py --check && $(PYTHON) model/check_model.py \
	  && $(PYTHON) model/make_cases.py --sample-period-ns $(GRADE_PERIOD_NS) --check > /dev/null
	@touch $@
	@echo "2.1: sources generated in $(GRADE_SOURCE)"

.PHONY: four-taps-156-source four-taps-156 four-taps-156-synth four-taps-156-place four-taps-156-handoff \
        four-taps-156-handoff-check four-taps-156-own-checks four-taps-156-function four-taps-156-equivalence \
        four-taps-156-picture four-taps-156-signoff
four-taps-156-source: $(GRADE_SOURCE)/patched

# Synthesis, the placed trial, and the layout to GDS. The pin stage takes 2.0's pins from its final DEF, so the
# 2.0 layout comes first.
four-taps-156-synth: four-taps-156-source
	@$(GRADE_MAKE) synth
four-taps-156-place: four-taps-156-source four-taps
	@$(GRADE_MAKE) detail_place picture
four-taps-156: four-taps-156-source four-taps
	@$(GRADE_MAKE) gds

# Any one stage or target of the flow in the grade's build, such as four-taps-156-stage-global_route
four-taps-156-stage-%: four-taps-156-source four-taps
	@$(GRADE_MAKE) $*

# Hand-off views of 2.1, from the grade's functional SDC, and their read-back against the 2.1 sign-off run
four-taps-156-handoff: four-taps-156
	@$(GRADE_MAKE) handoff HANDOFF_FUNC_SDC=$(GRADE_SDC)
four-taps-156-handoff-check:
	@$(GRADE_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/four_taps_156

# Own checks of 2.1: the four-state run on its RTL, scan shift through every chain, the clock at both corners on
# the routed extraction, the floorplan, and the routed netlist's equivalence to its RTL
four-taps-156-own-checks: four-taps-156
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(GRADE_BUILD)/four_state \
	  FOUR_STATE_RTL=$(GRADE_SOURCE)/rtl FOUR_STATE_PERIOD_NS=$(GRADE_PERIOD_NS) || status=1; \
	$(GRADE_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(GRADE_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(GRADE_BUILD)/scan_shift || status=1; \
	$(GRADE_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(GRADE_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(GRADE_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory four-taps-156-equivalence || status=1; \
	exit $$status

four-taps-156-equivalence: four-taps-156
	@$(GRADE_MAKE) four-taps-equivalence-run

# Picture of the routed layout
four-taps-156-picture: four-taps-156
	@$(GRADE_MAKE) picture-final

# Sign-off groups of 2.1 that need only the sources
four-taps-156-function: four-taps-156-source
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/four_taps_156_function

# The whole of 2.1: layout, hand-off views, the full sign-off run and the own checks. The configuration freezes
# ports, pins and outline against the 2.0 final DEF, so 2.0's layout comes first.
four-taps-156-signoff: four-taps-156-handoff four-taps
	@$(GRADE_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory four-taps-156-checksum || status=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/four_taps_156 || status=1; \
	$(MAKE) --no-print-directory four-taps-156-own-checks || status=1; \
	exit $$status

# The rebuilt 2.1 layout against the final DEF of its release
.PHONY: four-taps-156-checksum
four-taps-156-checksum:
	@sha256sum -c derivative/four_taps_156/release_2.1.sha256
