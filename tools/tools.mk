# Tool commands and settings

# Programs
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck

# Threads: the machine's cores, at most eight
THREADS ?= $(shell n=$$(nproc); if [ $$n -gt 8 ]; then n=8; fi; echo $$n)

# Synthesis
SYNTH_EFFORT ?= high
SYNTH_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_dl?r* sg13g2_dlhq* \
                  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
RUN_SYNTH = $(GATESYN) tools/synth.tcl

# Synthesis of an ECO's patch logic on its own
RUN_PATCH_SYNTH = $(GATESYN) tools/synth_patch.tcl

# Lines of the synthesis log that summarize the result
SYNTH_SUMMARY = FLOW-04[0-6]|ERROR

# Layout steps, a Tcl script each
RUN_LAYOUT = $(LAYPNR) -exit

# Procedures that the layout steps call where OpenROAD has no command of its own
LAYOUT_HOOKS = tools/layout_hooks.tcl

# Extraction of a routed layout. The router's own extractor gives about 4% more wire capacitance than the one
# that sign-off runs, so the flow's routed slack would miss sign-off's by about 40 ps.
RUN_EXTRACT = $(OPENROAD) -no_init -exit

# Read-back of the hand-off views in OpenSTA. The router's timer takes an output's hold check against a reference
# pin's late arrival, where sign-off's timer takes the early one, 0.10 to 0.15 ns apart on the DAC outputs.
STA ?= sta
RUN_TIMER = $(STA) -no_init -no_splash -threads $(THREADS) -exit

# Pictures
RUN_PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit

# Equivalence
RUN_EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) tools/eqcheck.sh

# Checks on a placed design
RUN_CHECK = $(LAYPNR) -exit

# Installed commands that the build needs; a missing one stops it
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(OPENROAD) $(STA) $(EQCHECK) poppy signoff verilator klayout
.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done; echo "tools: all present"

# Four-state run of the testbench's workload
RUN_FOUR_STATE = tools/four_state.sh

# Scan shift through every chain of a stitched netlist
RUN_SCAN_SHIFT = tools/scan_shift.sh

# Unit benches of an ECO's new logic
RUN_UNIT_BENCH = tools/unit_bench.sh

# Lockstep runs of changed units against their earlier release
RUN_LOCKSTEP = tools/lockstep.sh
