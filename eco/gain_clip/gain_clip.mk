# Release 2.3: SATURATED counts the gain stage's clipped bins, a metal-only change on 2.2's spare cells

GAIN_CLIP_BUILD = build/gannet_sfb_gain_clip
GAIN_CLIP_SOURCE = $(GAIN_CLIP_BUILD)/source
GAIN_CLIP_CONFIG = signoff/gannet_sfb_gain_clip.toml
GAIN_CLIP_DESIGN = eco/gain_clip/design.json
GAIN_CLIP_PATCHES = eco/gain_clip/rtl.patch eco/gain_clip/model.patch
GAIN_CLIP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GAIN_CLIP_DESIGN)"))["files"]))')

# The grade's flow in the change's build: the patched RTL's synthesis, the metal change, and the timing ECO held
# to no rounds, so that it times the layout and stops on a miss without adding or resizing a cell
GAIN_CLIP_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(GAIN_CLIP_BUILD) TAPS=4 \
                 RTL_FILES="$(GAIN_CLIP_RTL)" FLOW_SETTINGS=$(GRADE_SETTINGS) SDC_FUNC=$(GRADE_SDC) \
                 ECO_FROM=$(GAIN_CLIP_BUILD)/11_gain_clip.odb ECO_ROUNDS=0 $(GAIN_CLIP_RESPONSE_FLOW)

# Sources of 2.3: 2.1's with the change's patches over them, the tables and cases generated at 6.4 ns
$(GAIN_CLIP_BUILD)/source.hash: $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES) $(GRADE_PATCHES) $(GAIN_CLIP_PATCHES) \
                                $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(GRADE_PERIOD_NS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 2.3 sources changed"; fi
$(GAIN_CLIP_SOURCE)/patched: $(GAIN_CLIP_BUILD)/source.hash
	@rm -rf $(GAIN_CLIP_SOURCE) && mkdir -p $(GAIN_CLIP_SOURCE)
	@cp -r rtl model tb tests $(GAIN_CLIP_SOURCE)/
	@for patch in $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES) $(GRADE_PATCHES) $(GAIN_CLIP_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(GAIN_CLIP_SOURCE) < $$patch || { echo "2.3: $$patch does not apply"; exit 1; }; \
	done
	@cd $(GAIN_CLIP_SOURCE) && $(PYTHON) model/tables.py > tables.log 2>&1 || { cat tables.log; exit 1; }
	@cd $(GAIN_CLIP_SOURCE) && $(PYTHON) model/make_cases.py --sample-period-ns $(GRADE_PERIOD_NS) > cases.log 2>&1 \
	  || { tail -n 20 cases.log; exit 1; }
	@cd $(GAIN_CLIP_SOURCE) && $(PYTHON) model/tables.py --check && $(PYTHON) model/check_model.py \
	  && $(PYTHON) model/make_cases.py --sample-period-ns $(GRADE_PERIOD_NS) --check > /dev/null
	@touch $@
	@echo "2.3: sources patched and generated in $(GAIN_CLIP_SOURCE)"

# The start must be release 2.2's layout, byte for byte
$(GAIN_CLIP_BUILD)/start.checked: $(SPARES_BUILD)/13_final.odb eco/spares/release_2.2.sha256
	@mkdir -p $(@D)
	@sha256sum --quiet -c eco/spares/release_2.2.sha256 \
	  || { echo "2.3: the rebuilt 2.2 layout is not release 2.2's"; exit 1; }
	@echo "2.3: the rebuilt 2.2 layout is release 2.2's" | tee $@

# Metal-only change on the routed 2.2 database
$(GAIN_CLIP_BUILD)/11_gain_clip.hash: $(GAIN_CLIP_BUILD)/start.checked $(SPARES_BUILD)/13_final.odb flow/metal_eco.tcl \
                                      eco/gain_clip/connections.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(GAIN_CLIP_BUILD)/11_gain_clip.odb: export METAL_ECO_CONNECTIONS := eco/gain_clip/connections.tcl
$(GAIN_CLIP_BUILD)/11_gain_clip.odb: export METAL_ECO_SPARES := $(SPARES_BUILD)/reports/11_spares_cells.txt
$(GAIN_CLIP_BUILD)/11_gain_clip.odb: $(GAIN_CLIP_BUILD)/11_gain_clip.hash
	$(call stage,metal_eco,11_gain_clip,$(SPARES_BUILD)/13_final.odb)
	@cp $(SPARES_BUILD)/floorplan.txt $(SPARES_BUILD)/scan_chains.txt $(GAIN_CLIP_BUILD)/

.PHONY: gain-clip-source gain-clip gain-clip-synth gain-clip-handoff gain-clip-handoff-check gain-clip-own-checks \
        gain-clip-equivalence gain-clip-unit gain-clip-function gain-clip-picture gain-clip-signoff gain-clip-checksum
gain-clip-source: $(GAIN_CLIP_SOURCE)/patched

# The patched RTL's synthesis, the reference of the equivalence checks
gain-clip-synth: gain-clip-source
	@$(GAIN_CLIP_MAKE) synth

# The change on 2.2's layout, to GDS
gain-clip: spares gain-clip-synth
	@$(GAIN_CLIP_MAKE) gds

# Hand-off views of 2.3, and their read-back against the 2.3 sign-off run
gain-clip-handoff: gain-clip
	@$(GAIN_CLIP_MAKE) handoff HANDOFF_FUNC_SDC=$(GRADE_SDC)
gain-clip-handoff-check:
	@$(GAIN_CLIP_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/gain_clip

# Own checks of 2.3: the four-state run on the patched RTL, scan shift through every chain, the clock at both
# corners, the floorplan and scan, the unit bench of the new count, the routed netlist's equivalence to the
# patched RTL, the slack through the changed nets and the GDS comparison with 2.2
gain-clip-own-checks: gain-clip
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(GAIN_CLIP_BUILD)/four_state \
	  FOUR_STATE_RTL=$(GAIN_CLIP_SOURCE)/rtl FOUR_STATE_PERIOD_NS=$(GRADE_PERIOD_NS) || status=1; \
	$(GAIN_CLIP_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(GAIN_CLIP_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(GAIN_CLIP_BUILD)/scan_shift || status=1; \
	$(GAIN_CLIP_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(GAIN_CLIP_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(GAIN_CLIP_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory gain-clip-unit || status=1; \
	$(MAKE) --no-print-directory gain-clip-equivalence || status=1; \
	$(MAKE) --no-print-directory gain-clip-paths || status=1; \
	$(MAKE) --no-print-directory gain-clip-gds-compare || status=1; \
	exit $$status

gain-clip-equivalence: gain-clip
	@$(GAIN_CLIP_MAKE) four-taps-equivalence-run

# Slack of the paths through every net that the change made or rewired, in the functional mode at both corners
.PHONY: gain-clip-paths eco-paths
gain-clip-paths: gain-clip
	@$(GAIN_CLIP_MAKE) eco-paths
eco-paths:
	@$(FLOW_ENV) ECO_NETS=$(FLOW_BUILD)/reports/11_gain_clip_nets.txt ECO_PATHS=$(FLOW_BUILD)/reports/13_gain_clip_paths.txt \
	$(RUN_CHECK) scripts/eco_paths.tcl > $(FLOW_BUILD)/eco_paths.log 2>&1; status=$$?; \
	grep '^paths: worst' $(FLOW_BUILD)/eco_paths.log || tail -n 20 $(FLOW_BUILD)/eco_paths.log; exit $$status

# GDS of 2.3 against 2.2's, layer by layer: the layers that the chip's metal-only revision changes, with every
# cell, SRAM and fill in its place
.PHONY: gain-clip-gds-compare
gain-clip-gds-compare: gain-clip
	@$(PYTHON_EXE) scripts/gds_compare.py $(SPARES_BUILD)/final/$(DESIGN).gds $(GAIN_CLIP_BUILD)/final/$(DESIGN).gds \
	  --out $(GAIN_CLIP_BUILD)/gds_layers.txt

# Unit bench of the new count on the patched RTL
gain-clip-unit: gain-clip-source
	@UNIT_BENCHES="gain_clip gain_clip_random_start" $(RUN_UNIT_BENCH) $(GAIN_CLIP_SOURCE)/rtl $(GAIN_CLIP_BUILD)/unit

# Sign-off groups of 2.3 that need only the sources
gain-clip-function: gain-clip-source
	$(SIGNOFF) run $(GAIN_CLIP_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/gain_clip_function

# Picture of the routed layout with the changed nets marked
gain-clip-picture: gain-clip
	@$(PYTHON) scripts/net_picture.py $(GAIN_CLIP_BUILD)/final/$(DESIGN).def $(GAIN_CLIP_BUILD)/$(DESIGN)_gain_clip.png \
	  --nets $(GAIN_CLIP_BUILD)/reports/11_gain_clip_nets.txt --map $(GAIN_CLIP_BUILD)/reports/11_gain_clip_map.txt \
	  $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

# The whole of 2.3: layout, hand-off views, the full sign-off run and the own checks
gain-clip-signoff: gain-clip-handoff
	@$(GAIN_CLIP_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory gain-clip-checksum || status=1; \
	$(SIGNOFF) run $(GAIN_CLIP_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gain_clip || status=1; \
	$(MAKE) --no-print-directory gain-clip-own-checks || status=1; \
	exit $$status

# The rebuilt 2.3 layout against the final DEF of its release
gain-clip-checksum:
	@sha256sum -c eco/gain_clip/release_2.3.sha256
