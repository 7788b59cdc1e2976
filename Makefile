# Gannet-SFB build

include tools/tools.mk
include tools/response_reset.mk
include flow/flow.mk
include eco/saturated/saturated.mk
include derivative/four_taps/four_taps.mk
include derivative/four_taps_156/four_taps_156.mk
include eco/spares/spares.mk
include eco/gain_clip/gain_clip.mk
include derivative/low_power/low_power.mk
include derivative/dwell32/dwell32.mk
include derivative/five_taps/five_taps.mk
include eco/response_reset/response_reset.mk
include verification/compatibility/compatibility.mk
include verification/dwell32_cases/dwell32_cases.mk
include verification/five_taps/five_taps_checks.mk
include verification/response_reset/response_reset.mk
include verification/verification.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/gannet_sfb.toml
SIGNOFF_OUT = build/signoff

.DEFAULT_GOAL := all
.PHONY: all tables cases check-model bench function early ci

all: check-model bench flow-place picture check-floorplan

# Model, tables and test cases
tables:
	$(PYTHON) model/tables.py

cases:
	$(PYTHON) model/make_cases.py

check-model:
	$(PYTHON) model/tables.py --check
	$(PYTHON) model/check_model.py
	$(PYTHON) model/make_cases.py --check

# Testbench in the simulator that sign-off uses
bench:
	tb/run_bench.sh

# Sign-off groups that need only the sources
function:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed design
early: $(FLOW_BUILD)/7_scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/7_scan_stitch.def --out $(SIGNOFF_OUT)/early

# What CI runs on every landing: the source checks of every release with the response reset ECO, the response
# answer across a sample reset on every release, the ring compatibility of 3.0 with 2.4, its plan switch bench and
# its ring edge cases, and 4.0's case coverage, plan switch bench, prototype figures and group delay (on the patched
# sources whose bench report it reads)
ci: check-tools check-model response-1.0-function flow-ci early response-1.1-function response-2.0-function \
    response-2.1-function response-2.3-function response-2.4-function response-3.0-function response-4.0-function \
    response-reset dwell32-compatibility dwell32-units dwell32-edge-cases five-taps-case-coverage five-taps-units \
    response-4.0-target-five-taps-group-delay five-taps-prototype-figures

# Four-state run: no control output unknown after reset
FOUR_STATE_OUT ?= build/four_state
FOUR_STATE_RTL ?= rtl
FOUR_STATE_PERIOD_NS ?= 7.2727
.PHONY: four-state
four-state:
	$(RUN_FOUR_STATE) $(FOUR_STATE_OUT) $(FOUR_STATE_RTL) $(FOUR_STATE_PERIOD_NS)

# Scan shift through every chain of the placed netlist
SCAN_STAGE ?= 8_detail_place
SCAN_NETLIST ?= $(FLOW_BUILD)/$(SCAN_STAGE).v
SCAN_OUT ?= build/scan_shift
.PHONY: scan-shift
scan-shift: $(FLOW_BUILD)/$(SCAN_STAGE).odb
	$(RUN_SCAN_SHIFT) $(SCAN_NETLIST) $(FLOW_BUILD)/scan_chains.txt $(SCAN_OUT)

# Hand-off views from the routed database and the final stage's parasitics of each corner: the constraints of each
# mode, then one session for each corner, the abstract's antenna figures, and each timing view against the block
HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
FINAL_SPEFS = $(FINAL_DIR)/$(DESIGN)_slow.spef $(FINAL_DIR)/$(DESIGN)_fast.spef
$(FINAL_SPEFS): $(FLOW_BUILD)/13_final.odb ;
HANDOFF_ENV = $(FLOW_ENV) FLOW_FROM=$(FLOW_BUILD)/13_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
              SLOW_SPEF=$(FINAL_DIR)/$(DESIGN)_slow.spef FAST_SPEF=$(FINAL_DIR)/$(DESIGN)_fast.spef
.PHONY: handoff
handoff: $(FINAL_GDS) $(FINAL_SPEFS) flow/handoff.tcl flow/handoff_constraints.tcl flow/handoff_antenna.tcl scripts/compare_arcs.tcl
	@mkdir -p $(HANDOFF_DIR)
	@for mode in func shift; do \
	  sdc=$(HANDOFF_SHIFT_SDC); if [ $$mode = func ]; then sdc=$(HANDOFF_FUNC_SDC); fi; \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc \
	    $(RUN_LAYOUT) flow/handoff_constraints.tcl > $(FLOW_BUILD)/handoff_$$mode.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/handoff_$$mode.log; exit 1; }; \
	  grep '^handoff:' $(FLOW_BUILD)/handoff_$$mode.log; \
	done
	@for corner in slow fast; do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(RUN_LAYOUT) flow/handoff.tcl > $(FLOW_BUILD)/handoff_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/handoff_$$corner.log; exit 1; }; \
	  grep '^handoff:' $(FLOW_BUILD)/handoff_$$corner.log; \
	done
	@$(HANDOFF_ENV) $(RUN_LAYOUT) flow/handoff_antenna.tcl > $(FLOW_BUILD)/handoff_antenna.log 2>&1; status=$$?; \
	grep '^handoff:' $(FLOW_BUILD)/handoff_antenna.log || tail -n 20 $(FLOW_BUILD)/handoff_antenna.log; exit $$status
	@cp $(FINAL_GDS) $(HANDOFF_DIR)/
	@status=0; for corner in slow fast; do \
	  $(HANDOFF_ENV) ARCS_CORNER=$$corner ARCS_LIBERTY=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    ARCS_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v ARCS_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef \
	    ARCS_TABLE=$(HANDOFF_DIR)/$(DESIGN)_$${corner}_arcs.txt \
	    $(RUN_CHECK) scripts/compare_arcs.tcl > $(FLOW_BUILD)/compare_arcs_$$corner.log 2>&1 || status=1; \
	  grep '^handoff:' $(FLOW_BUILD)/compare_arcs_$$corner.log || tail -n 20 $(FLOW_BUILD)/compare_arcs_$$corner.log; \
	done; exit $$status
	@echo "handoff: views in $(HANDOFF_DIR)"

# Every hand-off view of every release read back, and the constraints timed against each release's sign-off run
PYTHON_EXE ?= $(PYTHON)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/full
.PHONY: handoff-check handoff-check-release
handoff-check: response-handoff-check
handoff-check-release:
	@status=0; \
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_DIR) $(DESIGN) || status=1; \
	for corner in slow fast; do \
	  $(FLOW_ENV) CHECK_LIBERTY=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    $(RUN_TIMER) scripts/check_handoff_liberty.tcl > $(FLOW_BUILD)/check_handoff_$$corner.log 2>&1 || status=1; \
	  grep '^handoff:' $(FLOW_BUILD)/check_handoff_$$corner.log || tail -n 20 $(FLOW_BUILD)/check_handoff_$$corner.log; \
	  for mode in func shift; do \
	    for references in written signoff; do \
	      $(FLOW_ENV) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF=$(HANDOFF_SIGNOFF) \
	        CHECK_REFERENCES=$$references $(RUN_TIMER) scripts/check_handoff_timing.tcl \
	        > $(FLOW_BUILD)/check_handoff_$${mode}_$${corner}_$$references.log 2>&1 || status=1; \
	      grep '^handoff:' $(FLOW_BUILD)/check_handoff_$${mode}_$${corner}_$$references.log \
	        || tail -n 20 $(FLOW_BUILD)/check_handoff_$${mode}_$${corner}_$$references.log; \
	    done; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff: all checks pass"; else echo "handoff: FAIL, see the lines above"; fi; \
	exit $$status

# Own checks on the routed block
.PHONY: own-checks
own-checks: $(FLOW_BUILD)/13_final.odb
	@status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(FINAL_DIR)/$(DESIGN)_CORNER.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=13_final || status=1; \
	exit $$status

# The rebuilt 1.0 and 1.1 layouts against the final DEFs of their releases
.PHONY: release-checksums
release-checksums:
	@sha256sum -c eco/saturated/release_1.0.sha256 eco/saturated/release_1.1.sha256

# The whole flow from a clean checkout: every release's layout as released, each with the response reset ECO on
# it, their hand-off views, the full sign-off runs and the own checks (make -j3 signoff runs three at a time), the
# unit bench and proofs, the response answer across a sample reset, and the crossing and response proofs of the
# releases whose own checks run none.
# SIGNOFF_FLAGS=--record writes each run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: $(addprefix response-,$(addsuffix -signoff,$(RESPONSE_RELEASES))) verify-units response-reset \
         response-proofs
