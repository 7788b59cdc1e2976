# Gannet-SFB build

include tools/tools.mk
include flow/flow.mk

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

# What CI runs on every landing
ci: check-tools check-model function flow-ci early

# Four-state run: no control output unknown after reset
.PHONY: four-state
four-state:
	$(RUN_FOUR_STATE) build/four_state

# Scan shift through every chain of the placed netlist
SCAN_STAGE ?= 8_detail_place
SCAN_NETLIST ?= $(FLOW_BUILD)/$(SCAN_STAGE).v
.PHONY: scan-shift
scan-shift: $(FLOW_BUILD)/$(SCAN_STAGE).odb
	$(RUN_SCAN_SHIFT) $(SCAN_NETLIST) $(FLOW_BUILD)/scan_chains.txt build/scan_shift

# Hand-off views from the routed database, one session for each corner
HANDOFF_DIR = $(FLOW_BUILD)/handoff
.PHONY: handoff
handoff: $(FINAL_GDS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	@for corner in slow fast; do \
	  $(FLOW_ENV) FLOW_FROM=$(FLOW_BUILD)/13_final.odb HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(FLOW_BUILD)/handoff_$$corner.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/handoff_$$corner.log; exit 1; }; \
	  grep '^handoff:' $(FLOW_BUILD)/handoff_$$corner.log; \
	done
	@cp $(FINAL_GDS) constraints/gannet_sfb_func.sdc constraints/gannet_sfb_shift.sdc \
	    constraints/gannet_sfb_interface.sdc $(HANDOFF_DIR)/
	@echo "handoff: GDS and constraints copied to $(HANDOFF_DIR)"

# Own checks on the routed block
.PHONY: own-checks
own-checks: $(FLOW_BUILD)/13_final.odb
	@status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=13_final SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v || status=1; \
	$(MAKE) --no-print-directory check-clock CLOCK_STAGE=13_final CLOCK_SPEF=$(FINAL_DIR)/$(DESIGN)_CORNER.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=13_final || status=1; \
	exit $$status

# The whole flow from a clean checkout, the hand-off views, the full sign-off run and the own checks
# (SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv)
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: handoff power-sources
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
