# Release 2.2: release 2.1 with spare cells for metal-only changes, added on its routed database

SPARES_BUILD = build/gannet_sfb_spares
SPARES_CONFIG = signoff/gannet_sfb_spares.toml
SPARES_SETTINGS = eco/spares/settings.tcl

# 2.1's sources, RTL and synthesis, and the grade's flow in the spare build, its timing ECO starting from the spare
# stage
SPARES_SOURCE = $(GRADE_SOURCE)
SPARES_RTL = $(GRADE_RTL)
SPARES_SYNTH_DIR = $(GRADE_BUILD)/synth
SPARES_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(SPARES_BUILD) TAPS=4 \
              RTL_FILES="$(SPARES_RTL)" FLOW_SETTINGS=$(GRADE_SETTINGS) SDC_FUNC=$(GRADE_SDC) \
              ECO_FROM=$(SPARES_BUILD)/11_spares.odb $(SPARES_RESPONSE_FLOW)

# The start must be release 2.1's layout, byte for byte
$(SPARES_BUILD)/start.checked: $(GRADE_BUILD)/13_final.odb derivative/four_taps_156/release_2.1.sha256
	@mkdir -p $(@D)
	@sha256sum --quiet -c derivative/four_taps_156/release_2.1.sha256 \
	  || { echo "spares: the rebuilt 2.1 layout is not release 2.1's"; exit 1; }
	@echo "spares: the rebuilt 2.1 layout is release 2.1's" | tee $@

# Spare cells on the routed 2.1 database
$(SPARES_BUILD)/11_spares.hash: $(SPARES_BUILD)/start.checked $(GRADE_BUILD)/13_final.odb flow/spares.tcl \
                                $(SPARES_SETTINGS) $(FLOW_COMMON) FORCE ; $(stamp)
$(SPARES_BUILD)/11_spares.odb: export SPARE_SETTINGS := $(SPARES_SETTINGS)
$(SPARES_BUILD)/11_spares.odb: $(SPARES_BUILD)/11_spares.hash
	$(call stage,spares,11_spares,$(GRADE_BUILD)/13_final.odb)

.PHONY: spares spares-stage-% spares-handoff spares-handoff-check spares-own-checks spares-equivalence \
        spares-picture spares-signoff spares-checksum
spares: four-taps-156
	@$(SPARES_MAKE) gds

# Any one stage or target of the flow in the spare build, such as spares-stage-eco
spares-stage-%: four-taps-156
	@$(SPARES_MAKE) $*

# Hand-off views of 2.2, from the grade's functional SDC, and their read-back against the 2.2 sign-off run
spares-handoff: spares
	@$(SPARES_MAKE) handoff HANDOFF_FUNC_SDC=$(GRADE_SDC)
spares-handoff-check:
	@$(SPARES_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/spares

# Own checks of 2.2: the four-state run on its RTL (2.1's), scan shift through every chain with the spares in it,
# the clock at both corners, the floorplan and scan, and the routed netlist's equivalence to the RTL
spares-own-checks: spares
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(SPARES_BUILD)/four_state \
	  FOUR_STATE_RTL=$(SPARES_SOURCE)/rtl FOUR_STATE_PERIOD_NS=$(GRADE_PERIOD_NS) || status=1; \
	$(SPARES_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(SPARES_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(SPARES_BUILD)/scan_shift || status=1; \
	$(SPARES_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(SPARES_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(SPARES_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory spares-equivalence || status=1; \
	exit $$status

# The routed netlist against the RTL, with the reference's stage hints from 2.1's synthesis
spares-equivalence: spares
	@$(SPARES_MAKE) spares-equivalence-run
.PHONY: spares-equivalence-run
spares-equivalence-run:
	@$(FLOW_ENV) SYNTH_DIR=$(SPARES_SYNTH_DIR) $(RUN_EQUIVALENCE) $(FINAL_DIR)/$(DESIGN).v $(FLOW_BUILD)/equivalence_final scan

# Picture of the routed layout with the clusters marked
spares-picture: spares
	@$(PYTHON) scripts/eco_picture.py $(SPARES_BUILD)/final/$(DESIGN).def $(SPARES_BUILD)/$(DESIGN)_spares.png \
	  --start $(GRADE_BUILD)/final/$(DESIGN).def --registers sdfrbpq $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

# The whole of 2.2: layout, hand-off views, the full sign-off run and the own checks
spares-signoff: spares-handoff
	@$(SPARES_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory spares-checksum || status=1; \
	$(SIGNOFF) run $(SPARES_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/spares || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	exit $$status

# Sign-off groups of 2.2 that need only the sources
.PHONY: spares-function
spares-function:
	$(SIGNOFF) run $(SPARES_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/spares_function

# The rebuilt 2.2 layout against the final DEF of its release
spares-checksum:
	@sha256sum -c eco/spares/release_2.2.sha256
