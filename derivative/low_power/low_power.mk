# Release 2.4: the 156.25 MHz product laid out anew for power, in 2.0's die with 2.0's pins

LOW_POWER_BUILD = build/gannet_sfb_low_power
LOW_POWER_SOURCE = $(LOW_POWER_BUILD)/source
LOW_POWER_CONFIG = signoff/gannet_sfb_low_power.toml
LOW_POWER_DESIGN = derivative/low_power/design.json
LOW_POWER_PATCHES = derivative/low_power/rtl.patch
LOW_POWER_SETTINGS = derivative/low_power/settings.tcl
LOW_POWER_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOW_POWER_DESIGN)"))["files"]))')

# 2.3's function in RTL with no power change, laid out with 2.1's settings: the baseline of timing, area and power
LOW_POWER_BASELINE_BUILD = build/gannet_sfb_low_power_baseline
LOW_POWER_BASELINE_SOURCE = $(LOW_POWER_BASELINE_BUILD)/source
LOW_POWER_BASELINE_RTL = $(subst $(LOW_POWER_SOURCE)/,$(LOW_POWER_BASELINE_SOURCE)/,$(LOW_POWER_RTL))

# The grade's flow in 2.4's build, with the spare cells placed ahead of scan stitching and a sizing stage after the
# timing ECO
LOW_POWER_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory FLOW_BUILD=$(LOW_POWER_BUILD) TAPS=4 \
                 RTL_FILES="$(LOW_POWER_RTL)" FLOW_SETTINGS=$(LOW_POWER_SETTINGS) SDC_FUNC=$(GRADE_SDC) \
                 STITCH_FROM=$(LOW_POWER_BUILD)/6_spares.odb FINAL_FROM=$(LOW_POWER_BUILD)/12_size.odb $(LOW_POWER_RESPONSE_FLOW)
LOW_POWER_BASELINE_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
                          FLOW_BUILD=$(LOW_POWER_BASELINE_BUILD) TAPS=4 RTL_FILES="$(LOW_POWER_BASELINE_RTL)" \
                          FLOW_SETTINGS=derivative/low_power/baseline_settings.tcl SDC_FUNC=$(GRADE_SDC)

# Sources of 2.4 and of its baseline: 2.3's sources, with the power patches over them for 2.4, and the tables and
# cases generated at 6.4 ns
LOW_POWER_BASE_PATCHES = $(SATURATED_PATCHES) $(FOUR_TAPS_PATCHES) $(GRADE_PATCHES) $(GAIN_CLIP_PATCHES)
define low_power_source
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl model tb tests $(1)/
	@for patch in $(2); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || { echo "2.4: $$patch does not apply"; exit 1; }; \
	done
	@cd $(1) && $(PYTHON) model/tables.py > tables.log 2>&1 || { cat tables.log; exit 1; }
	@cd $(1) && $(PYTHON) model/make_cases.py --sample-period-ns $(GRADE_PERIOD_NS) > cases.log 2>&1 \
	  || { tail -n 20 cases.log; exit 1; }
	@cd $(1) && $(PYTHON) model/tables.py --check && $(PYTHON) model/check_model.py \
	  && $(PYTHON) model/make_cases.py --sample-period-ns $(GRADE_PERIOD_NS) --check > /dev/null
	@touch $(1)/patched
endef
$(LOW_POWER_BUILD)/source.hash: $(LOW_POWER_BASE_PATCHES) $(LOW_POWER_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(GRADE_PERIOD_NS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 2.4 sources changed"; fi
$(LOW_POWER_SOURCE)/patched: $(LOW_POWER_BUILD)/source.hash
	$(call low_power_source,$(LOW_POWER_SOURCE),$(LOW_POWER_BASE_PATCHES) $(LOW_POWER_PATCHES))
	@echo "2.4: sources patched and generated in $(LOW_POWER_SOURCE)"
$(LOW_POWER_BASELINE_BUILD)/source.hash: $(LOW_POWER_BASE_PATCHES) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "period $(GRADE_PERIOD_NS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 2.4 baseline sources changed"; fi
$(LOW_POWER_BASELINE_SOURCE)/patched: $(LOW_POWER_BASELINE_BUILD)/source.hash
	$(call low_power_source,$(LOW_POWER_BASELINE_SOURCE),$(LOW_POWER_BASE_PATCHES))
	@echo "2.4: baseline sources generated in $(LOW_POWER_BASELINE_SOURCE)"

# Sizing for power on the routed layout, after the timing ECO, in the build that the sub-make names
$(FLOW_BUILD)/12_size.hash: $(FLOW_BUILD)/12_eco.odb flow/size.tcl flow/extract.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/12_size.odb: $(FLOW_BUILD)/12_size.hash
	$(call stage,size,12_size,$(FLOW_BUILD)/12_eco.odb)

.PHONY: low-power-source low-power-synth low-power low-power-handoff low-power-handoff-check low-power-own-checks \
        low-power-function low-power-equivalence low-power-picture low-power-signoff low-power-checksum \
        low-power-baseline-source low-power-baseline low-power-power low-power-baseline-power gain-clip-power
low-power-source: $(LOW_POWER_SOURCE)/patched
low-power-baseline-source: $(LOW_POWER_BASELINE_SOURCE)/patched

# Synthesis, and the layout to GDS. The pin stage takes 2.0's pins from its final DEF, so the 2.0 layout comes first.
low-power-synth: low-power-source
	@$(LOW_POWER_MAKE) synth
low-power: low-power-source four-taps
	@$(LOW_POWER_MAKE) gds

# Any one stage or target of the flow in 2.4's build, such as low-power-stage-global_route
low-power-stage-%: low-power-source four-taps
	@$(LOW_POWER_MAKE) $*

# The baseline layout, and any stage of it
low-power-baseline: low-power-baseline-source four-taps
	@$(LOW_POWER_BASELINE_MAKE) gds
low-power-baseline-stage-%: low-power-baseline-source four-taps
	@$(LOW_POWER_BASELINE_MAKE) $*

# Hand-off views of 2.4, and their read-back against the 2.4 sign-off run
low-power-handoff: low-power
	@$(LOW_POWER_MAKE) handoff HANDOFF_FUNC_SDC=$(GRADE_SDC)
low-power-handoff-check:
	@$(LOW_POWER_MAKE) handoff-check-release HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/low_power

# Sign-off groups of 2.4 that need only the sources
low-power-function: low-power-source
	$(SIGNOFF) run $(LOW_POWER_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/low_power_function

# Routed netlist against 2.4's RTL
low-power-equivalence: low-power
	@$(LOW_POWER_MAKE) four-taps-equivalence-run

# Picture of the routed layout with the registers below each new clock gate marked, a colour a unit
low-power-picture: low-power gain-clip
	@$(PYTHON) scripts/gated_picture.py $(LOW_POWER_BUILD)/final/$(DESIGN).def $(LOW_POWER_BUILD)/final/$(DESIGN).v \
	  $(GAIN_CLIP_BUILD)/final/$(DESIGN).v $(LOW_POWER_BUILD)/$(DESIGN)_low_power.png \
	  --legend $(LOW_POWER_BUILD)/$(DESIGN)_low_power_colours.txt $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef))

# Own checks of 2.4: the four-state run on its RTL, scan shift through every chain, the clock at both corners, the
# floorplan and scan, the routed netlist's equivalence to its RTL, the reach of every spare pin (and the same check
# failing on 2.2), the lockstep runs of the gated units against 2.3's, and the crossing proofs on 2.4's crossing
low-power-own-checks: low-power
	@status=0; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(LOW_POWER_BUILD)/four_state \
	  FOUR_STATE_RTL=$(LOW_POWER_SOURCE)/rtl FOUR_STATE_PERIOD_NS=$(GRADE_PERIOD_NS) || status=1; \
	$(LOW_POWER_MAKE) scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(LOW_POWER_BUILD)/final/$(DESIGN).v \
	  SCAN_OUT=$(LOW_POWER_BUILD)/scan_shift || status=1; \
	$(LOW_POWER_MAKE) check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(LOW_POWER_BUILD)/final/$(DESIGN)_CORNER.spef || status=1; \
	$(LOW_POWER_MAKE) check-floorplan CHECK_STAGE=13_final || status=1; \
	$(MAKE) --no-print-directory low-power-equivalence || status=1; \
	$(MAKE) --no-print-directory low-power-spare-access || status=1; \
	$(MAKE) --no-print-directory spares-spare-access-known-bad || status=1; \
	$(MAKE) --no-print-directory low-power-lockstep || status=1; \
	$(MAKE) --no-print-directory low-power-proofs || status=1; \
	exit $$status

# The whole of 2.4: layout, hand-off views, the full sign-off run and the own checks. The configuration freezes
# ports, pins and outline against 2.1's final DEF, so 2.1's layout comes first.
low-power-signoff: low-power-handoff four-taps-156
	@$(LOW_POWER_MAKE) power-sources
	@status=0; \
	$(MAKE) --no-print-directory low-power-checksum || status=1; \
	$(SIGNOFF) run $(LOW_POWER_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/low_power || status=1; \
	$(MAKE) --no-print-directory low-power-own-checks || status=1; \
	exit $$status

# The rebuilt 2.4 layout against the final DEF of its release
low-power-checksum:
	@sha256sum -c derivative/low_power/release_2.4.sha256

# Power figures of 2.3 and 2.4: at full load, over the whole workload, in its idle part before the first output
# sample, and with the DAC stream held in mid-traffic. Each is sign-off's power check alone, in its own folder.
POWER_VIEWS = full_load whole_run idle stalled
gain-clip-power: gain-clip
	@for view in $(POWER_VIEWS); do \
	  $(SIGNOFF) run signoff/power/gannet_sfb_gain_clip_$$view.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/power_gain_clip_$$view > $(GAIN_CLIP_BUILD)/power_$$view.log 2>&1; \
	  grep -E 'power_mw|SIGNOFF' $(GAIN_CLIP_BUILD)/power_$$view.log | tail -n 3; \
	done
low-power-power: low-power
	@for view in $(POWER_VIEWS); do \
	  $(SIGNOFF) run signoff/power/gannet_sfb_low_power_$$view.toml --only power -j $(THREADS) \
	    --out $(SIGNOFF_OUT)/power_low_power_$$view > $(LOW_POWER_BUILD)/power_$$view.log 2>&1; \
	  grep -E 'power_mw|SIGNOFF' $(LOW_POWER_BUILD)/power_$$view.log | tail -n 3; \
	done

# Reach of the spare pins on 2.4's routed layout, and the same check shown failing on 2.2's, whose wiring covers the
# output of cluster 13's multiplexer
.PHONY: low-power-spare-access spares-spare-access-known-bad
low-power-spare-access: low-power
	@$(LOW_POWER_MAKE) check-spare-access
spares-spare-access-known-bad: spares
	@if $(SPARES_MAKE) check-spare-access > $(SPARES_BUILD)/check_spare_access_make.log 2>&1; then \
	  echo "spare access: passed on 2.2, where it must fail"; exit 1; \
	fi; \
	grep -q 'spare_13_mux2_1_0/X' $(SPARES_BUILD)/check_spare_access.log \
	  || { echo "spare access: failed on 2.2 without naming spare_13_mux2_1_0/X"; exit 1; }; \
	grep '^spare access:' $(SPARES_BUILD)/check_spare_access.log; \
	echo "spare access: fails on 2.2 as it must, naming spare_13_mux2_1_0/X"

# Each unit that the gating changed, run cycle by cycle beside 2.3's on random stimulus, and the deliberate faults
# that the runs must catch
LOCKSTEP_UNITS = gannet_sfb=3000000 sfb_dwell_sequencer sfb_filter_control sfb_plan_table sfb_registers sfb_ring \
                 sfb_ring_crossing sfb_stream_in sfb_stream_out
.PHONY: low-power-lockstep
LOW_POWER_LOCKSTEP_REFERENCE = $(GAIN_CLIP_SOURCE)
low-power-lockstep: low-power-source gain-clip-source
	@LOCKSTEP_CYCLES=400000 $(RUN_LOCKSTEP) $(LOW_POWER_LOCKSTEP_REFERENCE)/rtl $(LOW_POWER_SOURCE)/rtl $(LOW_POWER_BUILD)/lockstep \
	  1,2,3 $(LOCKSTEP_UNITS)
	@for mutant in verification/lockstep/mutants/*.patch; do \
	  LOCKSTEP_CYCLES=400000 $(RUN_LOCKSTEP) --mutant $$mutant $(LOW_POWER_LOCKSTEP_REFERENCE)/rtl $(LOW_POWER_SOURCE)/rtl \
	    $(LOW_POWER_BUILD)/lockstep_$$(basename $$mutant .patch) 1,2,3 sfb_plan_table || exit 1; \
	done
