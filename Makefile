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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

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
.PHONY: scan-shift
scan-shift: $(FLOW_BUILD)/$(SCAN_STAGE).odb
	$(RUN_SCAN_SHIFT) $(FLOW_BUILD)/$(SCAN_STAGE).v $(FLOW_BUILD)/scan_chains.txt build/scan_shift
