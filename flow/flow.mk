# Synthesis and layout stages

DESIGN ?= gannet_sfb
TAPS ?= 3
FLOW_BUILD ?= build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Kit views: the flow platform's where it has them, as sign-off reads them, else the kit's own
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
platform_or_kit = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT_SRAM)/$(1))
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LEFS = $(foreach m,$(SRAM_MASTERS),$(call platform_or_kit,lef/$(m).lef))
MACRO_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(call platform_or_kit,lib/$(m)_slow_1p08V_125C.lib))
MACRO_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(call platform_or_kit,lib/$(m)_fast_1p32V_m55C.lib))

# Constraints
SDC_FUNC = constraints/gannet_sfb_func.sdc
SDC_SHIFT = constraints/gannet_sfb_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/gannet_sfb_interface.sdc
# A derivative's settings file, read over flow/settings.tcl; empty for release 1.x
FLOW_SETTINGS ?=
FLOW_COMMON = flow/settings.tcl $(FLOW_SETTINGS) flow/open.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(SDC_FILES)

# Environment of every step
FLOW_ENV = DESIGN=$(DESIGN) TAPS=$(TAPS) THREADS=$(THREADS) FLOW_BUILD=$(FLOW_BUILD) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
           SLOW_LIB=$(SLOW_LIB) MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" FAST_LIB=$(FAST_LIB) MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
           MACRO_LEFS="$(MACRO_LEFS)" RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(FLOW_BUILD)/synth RUN_EXTRACT="$(RUN_EXTRACT)" \
           SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SIGNOFF_SDC_DIR=/opt/signoff LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
           FLOW_SETTINGS=$(FLOW_SETTINGS)

# Rewrite a stage's digest only when the content of its inputs or settings changed. The stage's database depends
# on the digest alone, so a file that is touched without a change starts nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(DESIGN) $(TAPS) $(SYNTH_EFFORT) $(RTL_FILES) $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(MACRO_LEFS) $(MACRO_SLOW_LIBS)"; } | sha256sum | cut -d' ' -f1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run one layout stage: script, stage name, database to start from
define stage
	@echo "stage $(2) from $(3)"
	@$(FLOW_ENV) FLOW_FROM=$(3) $(RUN_LAYOUT) flow/$(1).tcl > $(FLOW_BUILD)/$(2).log 2>&1; status=$$?; \
	grep -E '^(floorplan|macros|pins|scan|grid|place|clock|timing|constraints|supply|route|antenna|eco|extract|final|stage|spares)[: ]' $(FLOW_BUILD)/$(2).log | tail -n 40; \
	if [ $$status -ne 0 ]; then tail -n 20 $(FLOW_BUILD)/$(2).log; echo "stage $(2) failed"; fi; exit $$status
endef

.PHONY: FORCE synth floorplan macros pins scan_swap pdn global_place scan_stitch detail_place clock_tree global_route \
        detail_route eco final gds flow-gpl flow-place flow-final
FORCE:

# Synthesis
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v
$(FLOW_BUILD)/synth.hash: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE ; $(stamp)
$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.hash
	@echo "synthesis of $(DESIGN) at TAPS=$(TAPS)"
	@$(FLOW_ENV) $(RUN_SYNTH) > $(FLOW_BUILD)/synth.log 2>&1; status=$$?; \
	grep -E '$(SYNTH_SUMMARY)' $(FLOW_BUILD)/synth.log; exit $$status
synth: $(SYNTH_NETLIST)

# Layout
$(FLOW_BUILD)/1_floorplan.hash: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.hash
	$(call stage,floorplan,1_floorplan,$(SYNTH_NETLIST))

$(FLOW_BUILD)/2_macros.hash: $(FLOW_BUILD)/1_floorplan.odb flow/macros.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/2_macros.odb: $(FLOW_BUILD)/2_macros.hash
	$(call stage,macros,2_macros,$(FLOW_BUILD)/1_floorplan.odb)

$(FLOW_BUILD)/3_pins.hash: $(FLOW_BUILD)/2_macros.odb flow/pins.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/3_pins.odb: $(FLOW_BUILD)/3_pins.hash
	$(call stage,pins,3_pins,$(FLOW_BUILD)/2_macros.odb)

$(FLOW_BUILD)/4_scan_swap.hash: $(FLOW_BUILD)/3_pins.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/4_scan_swap.odb: $(FLOW_BUILD)/4_scan_swap.hash
	$(call stage,scan_swap,4_scan_swap,$(FLOW_BUILD)/3_pins.odb)

$(FLOW_BUILD)/5_pdn.hash: $(FLOW_BUILD)/4_scan_swap.odb flow/pdn.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/5_pdn.odb: $(FLOW_BUILD)/5_pdn.hash
	$(call stage,pdn,5_pdn,$(FLOW_BUILD)/4_scan_swap.odb)

$(FLOW_BUILD)/6_global_place.hash: $(FLOW_BUILD)/5_pdn.odb flow/global_place.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/6_global_place.odb: $(FLOW_BUILD)/6_global_place.hash
	$(call stage,global_place,6_global_place,$(FLOW_BUILD)/5_pdn.odb)

# Spare clusters on the globally placed block, for a release that stitches them into its chains
SPARE_CELL_SETTINGS ?= eco/spares/settings.tcl
$(FLOW_BUILD)/6_spares.hash: $(FLOW_BUILD)/6_global_place.odb flow/spare_cells.tcl $(SPARE_CELL_SETTINGS) $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/6_spares.odb: export SPARE_SETTINGS := $(SPARE_CELL_SETTINGS)
$(FLOW_BUILD)/6_spares.odb: $(FLOW_BUILD)/6_spares.hash
	$(call stage,spare_cells,6_spares,$(FLOW_BUILD)/6_global_place.odb)

# A release with spares stitches from 6_spares.odb
STITCH_FROM ?= $(FLOW_BUILD)/6_global_place.odb
$(FLOW_BUILD)/7_scan_stitch.hash: $(STITCH_FROM) flow/scan_stitch.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/7_scan_stitch.odb: $(FLOW_BUILD)/7_scan_stitch.hash
	$(call stage,scan_stitch,7_scan_stitch,$(STITCH_FROM))

$(FLOW_BUILD)/8_detail_place.hash: $(FLOW_BUILD)/7_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/8_detail_place.odb: $(FLOW_BUILD)/8_detail_place.hash
	$(call stage,detail_place,8_detail_place,$(FLOW_BUILD)/7_scan_stitch.odb)

$(FLOW_BUILD)/9_clock_tree.hash: $(FLOW_BUILD)/8_detail_place.odb flow/clock_tree.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/9_clock_tree.odb: $(FLOW_BUILD)/9_clock_tree.hash
	$(call stage,clock_tree,9_clock_tree,$(FLOW_BUILD)/8_detail_place.odb)

$(FLOW_BUILD)/10_global_route.hash: $(FLOW_BUILD)/9_clock_tree.odb flow/global_route.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/10_global_route.odb: $(FLOW_BUILD)/10_global_route.hash
	$(call stage,global_route,10_global_route,$(FLOW_BUILD)/9_clock_tree.odb)

$(FLOW_BUILD)/11_detail_route.hash: $(FLOW_BUILD)/10_global_route.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/11_detail_route.odb: $(FLOW_BUILD)/11_detail_route.hash
	$(call stage,detail_route,11_detail_route,$(FLOW_BUILD)/10_global_route.odb)

# A functional ECO build starts the timing ECO from its own stage
ECO_FROM ?= $(FLOW_BUILD)/11_detail_route.odb
$(FLOW_BUILD)/12_eco.hash: $(ECO_FROM) flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/12_eco.odb: $(FLOW_BUILD)/12_eco.hash
	$(call stage,eco,12_eco,$(ECO_FROM))

# A release with a sizing stage after the timing ECO starts the final stage from it
FINAL_FROM ?= $(FLOW_BUILD)/12_eco.odb
$(FLOW_BUILD)/13_final.hash: $(FINAL_FROM) flow/final.tcl flow/extract.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_BUILD)/13_final.odb: $(FLOW_BUILD)/13_final.hash
	$(call stage,final,13_final,$(FINAL_FROM))

# Layout of the cells and SRAMs merged under the final DEF
RUN_GDS ?= klayout -zz
FINAL_DIR = $(FLOW_BUILD)/final
FINAL_GDS = $(FINAL_DIR)/$(DESIGN).gds
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach m,$(SRAM_MASTERS),$(call platform_or_kit,gds/$(m).gds))
$(FINAL_GDS): $(FLOW_BUILD)/13_final.odb flow/gds.py
	@echo "stream $(FINAL_GDS)"
	@$(RUN_GDS) -rd def_file=$(FINAL_DIR)/$(DESIGN).def -rd out=$@ -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(CELL_LEF) \
	    -rd macro_lefs="$(MACRO_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r flow/gds.py > $(FLOW_BUILD)/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(FLOW_BUILD)/gds.log

floorplan: $(FLOW_BUILD)/1_floorplan.odb
macros: $(FLOW_BUILD)/2_macros.odb
pins: $(FLOW_BUILD)/3_pins.odb
scan_swap: $(FLOW_BUILD)/4_scan_swap.odb
pdn: $(FLOW_BUILD)/5_pdn.odb
global_place: $(FLOW_BUILD)/6_global_place.odb
scan_stitch: $(FLOW_BUILD)/7_scan_stitch.odb
detail_place: $(FLOW_BUILD)/8_detail_place.odb
clock_tree: $(FLOW_BUILD)/9_clock_tree.odb
global_route: $(FLOW_BUILD)/10_global_route.odb
detail_route: $(FLOW_BUILD)/11_detail_route.odb
eco: $(FLOW_BUILD)/12_eco.odb
final: $(FLOW_BUILD)/13_final.odb
gds: $(FINAL_GDS)

# The flow that CI runs, and the placed trial
flow-gpl: global_place
flow-place: detail_place
flow-final: gds

# Equivalence of the synthesized netlist and of the last netlist of the flow against the RTL
EQUIVALENCE_STAGE ?= 8_detail_place
.PHONY: equivalence-synth equivalence-flow
equivalence-synth: $(SYNTH_NETLIST)
	@$(FLOW_ENV) $(RUN_EQUIVALENCE) $(SYNTH_NETLIST) $(FLOW_BUILD)/equivalence_synth
equivalence-flow: $(FLOW_BUILD)/$(EQUIVALENCE_STAGE).odb
	@$(FLOW_ENV) $(RUN_EQUIVALENCE) $(FLOW_BUILD)/$(EQUIVALENCE_STAGE).v $(FLOW_BUILD)/equivalence_flow scan

# Picture of the placed design
.PHONY: picture
picture: $(FLOW_BUILD)/8_detail_place.odb
	@$(FLOW_ENV) PICTURE_DEF=$(FLOW_BUILD)/8_detail_place.def PICTURE_PNG=$(FLOW_BUILD)/$(DESIGN)_placed.png \
	$(RUN_PICTURE) scripts/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/picture.log; exit 1; }
	@grep '^picture:' $(FLOW_BUILD)/picture.log

# Picture of one area of a stage, such as a macro's pins and supply grid: PICTURE_AREA is x0 y0 x1 y1 in um
PICTURE_STAGE ?= 5_pdn
PICTURE_AREA ?=
.PHONY: picture-area
picture-area: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	@$(FLOW_ENV) PICTURE_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def PICTURE_AREA="$(PICTURE_AREA)" \
	PICTURE_PNG=$(FLOW_BUILD)/$(DESIGN)_$(PICTURE_STAGE)_area.png \
	$(RUN_PICTURE) scripts/area_picture.tcl > $(FLOW_BUILD)/picture_area.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/picture_area.log; exit 1; }
	@grep '^picture:' $(FLOW_BUILD)/picture_area.log

# Picture of the routed layout
.PHONY: picture-final
picture-final: $(FLOW_BUILD)/13_final.odb
	@$(FLOW_ENV) PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$(FLOW_BUILD)/$(DESIGN)_routed.png \
	$(RUN_PICTURE) scripts/layout_picture.tcl > $(FLOW_BUILD)/picture_final.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/picture_final.log; exit 1; }
	@grep '^picture:' $(FLOW_BUILD)/picture_final.log

# Floorplan and scan check of a placed stage, and the part of the flow that CI runs
CHECK_STAGE ?= 8_detail_place
.PHONY: check-floorplan flow-ci
check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@$(FLOW_ENV) CHECK_DEF=$(FLOW_BUILD)/$(CHECK_STAGE).def CHECK_FIGURES=$(FLOW_BUILD)/floorplan.txt \
	$(RUN_CHECK) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep '^check:' $(FLOW_BUILD)/check_floorplan.log || tail -n 20 $(FLOW_BUILD)/check_floorplan.log; exit $$status
flow-ci: scan_stitch
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-floorplan CHECK_STAGE=7_scan_stitch
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equivalence-flow EQUIVALENCE_STAGE=7_scan_stitch

# Reach of every spare cell's pins in metal alone on a routed layout
SPARE_ACCESS_LAYOUT ?= $(FINAL_DIR)/$(DESIGN).def
.PHONY: check-spare-access
check-spare-access:
	@$(FLOW_ENV) CHECK_LAYOUT=$(SPARE_ACCESS_LAYOUT) $(RUN_CHECK) scripts/check_spare_access.tcl \
	  > $(FLOW_BUILD)/check_spare_access.log 2>&1; status=$$?; \
	grep '^spare access:' $(FLOW_BUILD)/check_spare_access.log || tail -n 20 $(FLOW_BUILD)/check_spare_access.log; exit $$status

# Insertion delay and skew of the sample clock at both corners, on placement wires or on the SPEF of each corner
# (CORNER in CLOCK_SPEF stands for the corner's name)
CLOCK_STAGE ?= 9_clock_tree
CLOCK_SPEF ?=
CLOCK_INSERTION_NS ?= 2.7
CLOCK_SKEW_NS ?= 0.6
.PHONY: check-clock
check-clock: $(FLOW_BUILD)/$(CLOCK_STAGE).odb
	@status=0; for corner in slow fast; do \
	    $(FLOW_ENV) CHECK_DEF=$(FLOW_BUILD)/$(CLOCK_STAGE).def CHECK_CORNER=$$corner CHECK_SPEF=$(CLOCK_SPEF) \
	    CHECK_INSERTION_NS=$(CLOCK_INSERTION_NS) CHECK_SKEW_NS=$(CLOCK_SKEW_NS) \
	    $(RUN_CHECK) scripts/check_clock.tcl > $(FLOW_BUILD)/check_clock_$$corner.log 2>&1 || status=1; \
	    grep '^clock:' $(FLOW_BUILD)/check_clock_$$corner.log || tail -n 20 $(FLOW_BUILD)/check_clock_$$corner.log; \
	done; exit $$status

# Feed points of the drop analysis where the chip's TopMetal2 straps would cross the block's TopMetal1 stripes
STRAP_PITCH_UM ?= 100
STRAP_WIDTH_UM ?= 10
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/13_final.odb
	@$(FLOW_ENV) SOURCES_DEF=$(FINAL_DIR)/$(DESIGN).def SOURCES_OUT=$(FINAL_DIR)/power_sources.toml \
	STRAP_PITCH_UM=$(STRAP_PITCH_UM) STRAP_WIDTH_UM=$(STRAP_WIDTH_UM) \
	$(RUN_CHECK) scripts/power_sources.tcl > $(FLOW_BUILD)/power_sources.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/power_sources.log; exit 1; }
	@grep '^power:' $(FLOW_BUILD)/power_sources.log

# Floorplan trial figures at a stage: band heights, tap slices outside their bands, nets across the frame
# buffer's level
TRIAL_STAGE ?= 6_global_place
.PHONY: floorplan-trial
floorplan-trial: $(FLOW_BUILD)/$(TRIAL_STAGE).odb
	@$(FLOW_ENV) TRIAL_STAGE=$(TRIAL_STAGE) $(RUN_CHECK) scripts/floorplan_trial.tcl > $(FLOW_BUILD)/floorplan_trial_$(TRIAL_STAGE).log 2>&1; \
	status=$$?; grep '^trial:' $(FLOW_BUILD)/floorplan_trial_$(TRIAL_STAGE).log || tail -n 20 $(FLOW_BUILD)/floorplan_trial_$(TRIAL_STAGE).log; exit $$status

# Worst setup path of each class at a stage, on placement wires or on the SPEF of each corner
CLASSES_STAGE ?= 8_detail_place
CLASSES_SPEF ?=
.PHONY: path-classes
path-classes: $(FLOW_BUILD)/$(CLASSES_STAGE).odb
	@$(FLOW_ENV) CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_SPEF=$(CLASSES_SPEF) \
	$(RUN_CHECK) scripts/path_classes.tcl > $(FLOW_BUILD)/path_classes_$(CLASSES_STAGE).log 2>&1; status=$$?; \
	grep '^classes:' $(FLOW_BUILD)/path_classes_$(CLASSES_STAGE).log || tail -n 20 $(FLOW_BUILD)/path_classes_$(CLASSES_STAGE).log; exit $$status
