# Response reset ECO: the register file's refusal taken off the sample reset, by a metal-only change on the routed
# block of every release from 1.0 to 4.0

RESPONSE_PATCH = eco/response_reset/rtl.patch
RESPONSE_DESIGN = eco/response_reset/design.py
RESPONSE_REFERENCE = eco/response_reset/reference.py

# The ECO stage, in the changed build that a release's sub-make names. The start must be the release's layout,
# byte for byte.
ifneq ($(RESPONSE_START),)
$(FLOW_BUILD)/11_response.hash: $(RESPONSE_START)/13_final.odb $(RESPONSE_SUMS) flow/response_eco.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/11_response.odb: $(FLOW_BUILD)/11_response.hash
	@sha256sum --quiet -c $(RESPONSE_SUMS) \
	  || { echo "response reset: the layout in $(RESPONSE_START) is not its release's"; exit 1; }
	@echo "response reset: the layout in $(RESPONSE_START) is its release's"
	$(call stage,response_eco,11_response,$(RESPONSE_START)/13_final.odb)
	@for file in floorplan.txt scan_chains.txt; do \
	  if [ -f $(RESPONSE_START)/$$file ]; then cp $(RESPONSE_START)/$$file $(FLOW_BUILD)/; fi; \
	done
	@for file in $(RESPONSE_START)/reports/*; do \
	  if [ ! -e $(FLOW_BUILD)/reports/$$(basename $$file) ]; then cp $$file $(FLOW_BUILD)/reports/; fi; \
	done
endif

# Variables that turn a release's own targets to its changed build: the build folder, the patch list with the
# ECO's patch last, the RTL files in that build's sources, and the flow from the ECO stage through a timing ECO of
# no rounds, which times the layout and stops on a miss without adding or resizing a cell
response_flow = ECO_FROM=$(1)/11_response.odb FINAL_FROM=$(1)/12_eco.odb ECO_ROUNDS=0 RESPONSE_START=$(2) RESPONSE_SUMS=$(3)
response_files = $(patsubst $(1)/%,$(2)/%,$(3))

RESPONSE_1.0_BUILD = build/gannet_sfb_response
RESPONSE_1.0_RTL = $(addprefix $(RESPONSE_1.0_BUILD)/source/,$(RTL_FILES))
RESPONSE_1.0 = FLOW_BUILD=$(RESPONSE_1.0_BUILD) RTL_FILES="$(RESPONSE_1.0_RTL)" \
               FOUR_STATE_RTL=$(RESPONSE_1.0_BUILD)/source/rtl \
               $(call response_flow,$(RESPONSE_1.0_BUILD),$(BASE_BUILD),eco/saturated/release_1.0.sha256)

RESPONSE_1.1_BUILD = build/gannet_sfb_saturated_response
RESPONSE_1.1 = SATURATED_BUILD=$(RESPONSE_1.1_BUILD) SATURATED_PATCHES="$(SATURATED_PATCHES) $(RESPONSE_PATCH)" \
               SATURATED_RTL="$(call response_files,$(SATURATED_BUILD),$(RESPONSE_1.1_BUILD),$(SATURATED_RTL))" \
               SATURATED_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_1.1_BUILD),$(SATURATED_BUILD),eco/saturated/release_1.1.sha256)"

RESPONSE_2.0_BUILD = build/gannet_sfb_four_taps_response
RESPONSE_2.0 = FOUR_TAPS_BUILD=$(RESPONSE_2.0_BUILD) FOUR_TAPS_PATCHES="$(FOUR_TAPS_PATCHES) $(RESPONSE_PATCH)" \
               FOUR_TAPS_RTL="$(call response_files,$(FOUR_TAPS_BUILD),$(RESPONSE_2.0_BUILD),$(FOUR_TAPS_RTL))" \
               FOUR_TAPS_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_2.0_BUILD),$(FOUR_TAPS_BUILD),derivative/four_taps/release_2.0.sha256)"

RESPONSE_2.1_BUILD = build/gannet_sfb_four_taps_156_response
RESPONSE_2.1 = GRADE_BUILD=$(RESPONSE_2.1_BUILD) GRADE_PATCHES="$(GRADE_PATCHES) $(RESPONSE_PATCH)" \
               GRADE_RTL="$(call response_files,$(GRADE_BUILD),$(RESPONSE_2.1_BUILD),$(GRADE_RTL))" \
               GRADE_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_2.1_BUILD),$(GRADE_BUILD),derivative/four_taps_156/release_2.1.sha256)"

RESPONSE_2.2_BUILD = build/gannet_sfb_spares_response
RESPONSE_2.2 = SPARES_BUILD=$(RESPONSE_2.2_BUILD) SPARES_SOURCE=$(RESPONSE_2.2_BUILD)/source \
               SPARES_RTL="$(call response_files,$(GRADE_BUILD),$(RESPONSE_2.2_BUILD),$(GRADE_RTL))" \
               SPARES_SYNTH_DIR=$(RESPONSE_2.2_BUILD)/synth \
               SPARES_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_2.2_BUILD),$(SPARES_BUILD),eco/spares/release_2.2.sha256)"

RESPONSE_2.3_BUILD = build/gannet_sfb_gain_clip_response
RESPONSE_2.3 = GAIN_CLIP_BUILD=$(RESPONSE_2.3_BUILD) GAIN_CLIP_PATCHES="$(GAIN_CLIP_PATCHES) $(RESPONSE_PATCH)" \
               GAIN_CLIP_RTL="$(call response_files,$(GAIN_CLIP_BUILD),$(RESPONSE_2.3_BUILD),$(GAIN_CLIP_RTL))" \
               GAIN_CLIP_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_2.3_BUILD),$(GAIN_CLIP_BUILD),eco/gain_clip/release_2.3.sha256)"

RESPONSE_2.4_BUILD = build/gannet_sfb_low_power_response
RESPONSE_2.4 = LOW_POWER_BUILD=$(RESPONSE_2.4_BUILD) LOW_POWER_PATCHES="$(LOW_POWER_PATCHES) $(RESPONSE_PATCH)" \
               LOW_POWER_RTL="$(call response_files,$(LOW_POWER_BUILD),$(RESPONSE_2.4_BUILD),$(LOW_POWER_RTL))" \
               LOW_POWER_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_2.4_BUILD),$(LOW_POWER_BUILD),derivative/low_power/release_2.4.sha256)" \
               LOW_POWER_LOCKSTEP_REFERENCE=$(RESPONSE_2.3_BUILD)/source

RESPONSE_3.0_BUILD = build/gannet_sfb_dwell32_response
RESPONSE_3.0 = DWELL32_BUILD=$(RESPONSE_3.0_BUILD) DWELL32_PATCHES="$(DWELL32_PATCHES) $(RESPONSE_PATCH)" \
               DWELL32_RTL="$(call response_files,$(DWELL32_BUILD),$(RESPONSE_3.0_BUILD),$(DWELL32_RTL))" \
               DWELL32_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_3.0_BUILD),$(DWELL32_BUILD),derivative/dwell32/release_3.0.sha256)"

RESPONSE_4.0_BUILD = build/gannet_sfb_five_taps_response
RESPONSE_4.0 = FIVE_TAPS_BUILD=$(RESPONSE_4.0_BUILD) FIVE_TAPS_PATCHES="$(FIVE_TAPS_PATCHES) $(RESPONSE_PATCH)" \
               FIVE_TAPS_RTL="$(call response_files,$(FIVE_TAPS_BUILD),$(RESPONSE_4.0_BUILD),$(FIVE_TAPS_RTL))" \
               FIVE_TAPS_RESPONSE_FLOW="$(call response_flow,$(RESPONSE_4.0_BUILD),$(FIVE_TAPS_BUILD),derivative/five_taps/release_4.0.sha256)"

RESPONSE_RELEASES = 1.0 1.1 2.0 2.1 2.2 2.3 2.4 3.0 4.0
RESPONSE_START_1.0 = build/gannet_sfb
RESPONSE_START_1.1 = build/gannet_sfb_saturated
RESPONSE_START_2.0 = build/gannet_sfb_four_taps
RESPONSE_START_2.1 = build/gannet_sfb_four_taps_156
RESPONSE_START_2.2 = build/gannet_sfb_spares
RESPONSE_START_2.3 = build/gannet_sfb_gain_clip
RESPONSE_START_2.4 = build/gannet_sfb_low_power
RESPONSE_START_3.0 = build/gannet_sfb_dwell32
RESPONSE_START_4.0 = build/gannet_sfb_five_taps

# Each release's synthesized netlist, the reference of its equivalence check as released
RESPONSE_SYNTH_1.0 = build/gannet_sfb/synth/gannet_sfb.v
RESPONSE_SYNTH_1.1 = build/gannet_sfb_saturated/synth/gannet_sfb.v
RESPONSE_SYNTH_2.0 = build/gannet_sfb_four_taps/synth/gannet_sfb.v
RESPONSE_SYNTH_2.1 = build/gannet_sfb_four_taps_156/synth/gannet_sfb.v
RESPONSE_SYNTH_2.2 = build/gannet_sfb_four_taps_156/synth/gannet_sfb.v
RESPONSE_SYNTH_2.3 = build/gannet_sfb_gain_clip/synth/gannet_sfb.v
RESPONSE_SYNTH_2.4 = build/gannet_sfb_low_power/synth/gannet_sfb.v
RESPONSE_SYNTH_3.0 = build/gannet_sfb_dwell32/synth/gannet_sfb.v
RESPONSE_SYNTH_4.0 = build/gannet_sfb_five_taps/synth/gannet_sfb.v

# Sources of 1.0 and of 2.2 with the ECO's patch: copies of the repository's and of 2.1's generated sources
$(RESPONSE_1.0_BUILD)/source.hash: $(RESPONSE_PATCH) $(BASE_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 1.0 sources with the response ECO changed"; fi
$(RESPONSE_1.0_BUILD)/source/patched: $(RESPONSE_1.0_BUILD)/source.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl model tb tests $(@D)/
	@patch -p1 -s --no-backup-if-mismatch -d $(@D) < $(RESPONSE_PATCH) || { echo "response reset: $(RESPONSE_PATCH) does not apply"; exit 1; }
	@touch $@
	@echo "response reset: 1.0 sources patched into $(@D)"
$(RESPONSE_2.2_BUILD)/source.hash: $(RESPONSE_PATCH) $(GRADE_BUILD)/source.hash FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of the 2.2 sources with the response ECO changed"; fi
$(RESPONSE_2.2_BUILD)/source/patched: $(RESPONSE_2.2_BUILD)/source.hash | $(GRADE_SOURCE)/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(GRADE_SOURCE)/. $(@D)/
	@rm -f $@
	@patch -p1 -s --no-backup-if-mismatch -d $(@D) < $(RESPONSE_PATCH) || { echo "response reset: $(RESPONSE_PATCH) does not apply"; exit 1; }
	@touch $@
	@echo "response reset: 2.2 sources patched into $(@D)"

# Design files of the changed builds, for their sign-off configurations
$(RESPONSE_1.0_BUILD)/design.json: design.json $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) design.json '' $(RESPONSE_1.0_BUILD)/source/ $@
$(RESPONSE_1.1_BUILD)/design.json: $(SATURATED_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(SATURATED_BUILD)/source/ $(RESPONSE_1.1_BUILD)/source/ $@
$(RESPONSE_2.0_BUILD)/design.json: $(FOUR_TAPS_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(FOUR_TAPS_BUILD)/source/ $(RESPONSE_2.0_BUILD)/source/ $@
$(RESPONSE_2.1_BUILD)/design.json: $(GRADE_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(GRADE_BUILD)/source/ $(RESPONSE_2.1_BUILD)/source/ $@
$(RESPONSE_2.2_BUILD)/design.json: $(GRADE_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(GRADE_BUILD)/source/ $(RESPONSE_2.2_BUILD)/source/ $@
$(RESPONSE_2.3_BUILD)/design.json: $(GAIN_CLIP_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(GAIN_CLIP_BUILD)/source/ $(RESPONSE_2.3_BUILD)/source/ $@
$(RESPONSE_2.4_BUILD)/design.json: $(LOW_POWER_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(LOW_POWER_BUILD)/source/ $(RESPONSE_2.4_BUILD)/source/ $@
$(RESPONSE_3.0_BUILD)/design.json: $(DWELL32_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(DWELL32_BUILD)/source/ $(RESPONSE_3.0_BUILD)/source/ $@
$(RESPONSE_4.0_BUILD)/design.json: $(FIVE_TAPS_DESIGN) $(RESPONSE_DESIGN)
	@$(PYTHON) $(RESPONSE_DESIGN) $< $(FIVE_TAPS_BUILD)/source/ $(RESPONSE_4.0_BUILD)/source/ $@

# Each release's target stem, released layout, and the targets that make its changed sources and layout
RESPONSE_STEM_1.1 = saturated
RESPONSE_STEM_2.0 = four-taps
RESPONSE_STEM_2.1 = four-taps-156
RESPONSE_STEM_2.2 = spares
RESPONSE_STEM_2.3 = gain-clip
RESPONSE_STEM_2.4 = low-power
RESPONSE_STEM_3.0 = dwell32
RESPONSE_STEM_4.0 = five-taps
RESPONSE_LAYOUT_1.1 = saturated
RESPONSE_LAYOUT_2.0 = four-taps-synth four-taps
RESPONSE_LAYOUT_2.1 = four-taps-156-synth four-taps-156
RESPONSE_LAYOUT_2.2 = spares-stage-synth spares
RESPONSE_LAYOUT_2.3 = gain-clip
RESPONSE_LAYOUT_2.4 = low-power-synth low-power
RESPONSE_LAYOUT_3.0 = dwell32-synth dwell32
RESPONSE_LAYOUT_4.0 = five-taps-synth five-taps
RESPONSE_SOURCE_1.1 = saturated-source
RESPONSE_SOURCE_2.0 = four-taps-source
RESPONSE_SOURCE_2.1 = four-taps-156-source
RESPONSE_SOURCE_2.2 = $(RESPONSE_2.2_BUILD)/source/patched
RESPONSE_SOURCE_2.3 = gain-clip-source
RESPONSE_SOURCE_2.4 = low-power-source
RESPONSE_SOURCE_3.0 = dwell32-source
RESPONSE_SOURCE_4.0 = five-taps-source

# Released sources that each release's targets read beside its own, made first in the top-level make so that no
# two sub-makes write one of them at once
RESPONSE_READS_1.1 = saturated-source
RESPONSE_READS_2.0 = four-taps-source
RESPONSE_READS_2.1 = four-taps-156-source
RESPONSE_READS_2.2 = four-taps-156-source
RESPONSE_READS_2.3 = gain-clip-source
RESPONSE_READS_2.4 = low-power-source gain-clip-source
RESPONSE_READS_3.0 = dwell32-source low-power-source
RESPONSE_READS_4.0 = five-taps-source dwell32-source

# Sources, layout, sign-off, hand-off read-back and source-only sign-off groups of one release with the ECO, and
# any other target of the release in the ECO's build (response-R-target-NAME). Each runs the release's own target
# in a sub-make with the variables above, and the layout and sign-off first rebuild the released layout. The layout
# target also writes the reference netlist of the equivalence check.
define response_release
.PHONY: response-$(1)-source response-$(1) response-$(1)-signoff response-$(1)-handoff-check response-$(1)-function \
        response-$(1)-checksum response-$(1)-gds-compare
response-$(1)-source: $(RESPONSE_$(1)_BUILD)/design.json $$(RESPONSE_READS_$(1))
	@$$(MAKE) --no-print-directory $$(RESPONSE_SOURCE_$(1)) $$(RESPONSE_$(1))
response-$(1): response-$(1)-source $$(RESPONSE_STEM_$(1))
	@$$(MAKE) --no-print-directory $$(RESPONSE_LAYOUT_$(1)) $$(RESPONSE_$(1))
	@mkdir -p $$(RESPONSE_$(1)_BUILD)/reference
	@$$(PYTHON) $$(RESPONSE_REFERENCE) $$(RESPONSE_SYNTH_$(1)) $$(RESPONSE_$(1)_BUILD)/reference/$$(DESIGN).v
response-$(1)-signoff: response-$(1)
	@status=0; \
	$$(MAKE) --no-print-directory $$(RESPONSE_STEM_$(1))-signoff $$(RESPONSE_$(1)) || status=1; \
	$$(MAKE) --no-print-directory response-$(1)-checksum || status=1; \
	$$(MAKE) --no-print-directory response-$(1)-gds-compare || status=1; \
	exit $$$$status
response-$(1)-handoff-check:
	@$$(MAKE) --no-print-directory $$(RESPONSE_STEM_$(1))-handoff-check $$(RESPONSE_$(1))
response-$(1)-function: response-$(1)-source
	@$$(MAKE) --no-print-directory $$(RESPONSE_STEM_$(1))-function $$(RESPONSE_$(1))
response-$(1)-checksum:
	@sha256sum -c eco/response_reset/release_$(1).sha256
response-$(1)-target-%:
	@$$(MAKE) --no-print-directory $$* $$(RESPONSE_$(1))
endef

# GDS of a release with the ECO against the release's, layer by layer: only the metal layers and their vias may
# differ, with every cell, SRAM and fill in its place
define response_gds_compare
response-$(1)-gds-compare:
	@$$(PYTHON_EXE) scripts/gds_compare.py $$(RESPONSE_START_$(1))/final/$$(DESIGN).gds \
	  $$(RESPONSE_$(1)_BUILD)/final/$$(DESIGN).gds --out $$(RESPONSE_$(1)_BUILD)/gds_layers.txt
endef
$(foreach release,$(RESPONSE_RELEASES),$(eval $(call response_gds_compare,$(release))))

# Picture of a release with the ECO, the two changed nets and the refusal register marked
define response_picture
.PHONY: response-$(1)-picture
response-$(1)-picture:
	@printf 'register cell\nrefusal %s\n' 'u_registers.response_refused$$$$_DFFE_PP0P_' > $$(RESPONSE_$(1)_BUILD)/reports/11_response_map.txt
	@$$(PYTHON) scripts/net_picture.py $$(RESPONSE_$(1)_BUILD)/final/$$(DESIGN).def $$(RESPONSE_$(1)_BUILD)/$$(DESIGN)_response.png \
	  --nets $$(RESPONSE_$(1)_BUILD)/reports/11_response_nets.txt --map $$(RESPONSE_$(1)_BUILD)/reports/11_response_map.txt \
	  $$(foreach lef,$$(CELL_LEF) $$(MACRO_LEFS),--lef $$(lef))
endef
$(foreach release,$(RESPONSE_RELEASES),$(eval $(call response_picture,$(release))))
$(foreach release,$(filter-out 1.0,$(RESPONSE_RELEASES)),$(eval $(call response_release,$(release))))

# 2.4's lockstep runs take 2.3's units with the ECO as their reference
response-2.4-signoff: response-2.3-source

# Release 1.0 with the ECO, whose targets are the top-level flow's in the changed build
.PHONY: response-1.0-source response-1.0 response-1.0-signoff response-1.0-handoff-check response-1.0-function \
        response-1.0-checksum response-1.0-gds-compare
response-1.0-source: $(RESPONSE_1.0_BUILD)/source/patched $(RESPONSE_1.0_BUILD)/design.json
response-1.0: response-1.0-source gds
	@$(MAKE) --no-print-directory synth gds $(RESPONSE_1.0)
	@mkdir -p $(RESPONSE_1.0_BUILD)/reference
	@$(PYTHON) $(RESPONSE_REFERENCE) $(RESPONSE_SYNTH_1.0) $(RESPONSE_1.0_BUILD)/reference/$(DESIGN).v
response-1.0-signoff: response-1.0
	@$(MAKE) --no-print-directory handoff power-sources $(RESPONSE_1.0)
	@status=0; \
	$(MAKE) --no-print-directory release-checksums || status=1; \
	$(MAKE) --no-print-directory response-1.0-checksum || status=1; \
	$(MAKE) --no-print-directory response-1.0-gds-compare || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks $(RESPONSE_1.0) || status=1; \
	exit $$status
response-1.0-handoff-check:
	@$(MAKE) --no-print-directory handoff-check-release $(RESPONSE_1.0)
response-1.0-function: response-1.0-source
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
response-1.0-checksum:
	@sha256sum -c eco/response_reset/release_1.0.sha256

# Every release with the ECO
.PHONY: response-sources response-layouts response-handoff-check response-checksums
response-sources: $(addprefix response-,$(addsuffix -source,$(RESPONSE_RELEASES)))
response-layouts: $(addprefix response-,$(RESPONSE_RELEASES))
response-handoff-check:
	@status=0; \
	for release in $(RESPONSE_RELEASES); do \
	  echo "handoff: release $$release with the response reset ECO"; \
	  $(MAKE) --no-print-directory response-$$release-handoff-check || status=1; \
	done; \
	exit $$status
response-checksums:
	@sha256sum -c $(foreach release,$(RESPONSE_RELEASES),eco/response_reset/release_$(release).sha256)

# Crossing and response proofs on the patched sources of the releases whose own checks run none: 1.1, 2.0, 2.1
# (2.2's RTL) and 2.3. The own checks of 2.4, 3.0 and 4.0 and verify-units (1.0) run them on the rest.
.PHONY: response-proofs
response-proofs: response-1.1-source response-2.0-source response-2.1-source response-2.3-source
	@status=0; \
	for release in 1.1 2.0 2.1 2.3; do \
	  case $$release in \
	    1.1) folder=$(RESPONSE_1.1_BUILD) ;; 2.0) folder=$(RESPONSE_2.0_BUILD) ;; \
	    2.1) folder=$(RESPONSE_2.1_BUILD) ;; 2.3) folder=$(RESPONSE_2.3_BUILD) ;; \
	  esac; \
	  verification/run_proofs.sh $$folder/proofs $$folder/source/rtl || status=1; \
	done; \
	exit $$status

