# Own checks of release 4.0: case coverage at five taps, ring compatibility with 3.0, 3.0's ring edge cases and
# their mutants on 4.0's RTL, and the group delay of each product

FIVE_TAPS_CHECKS = verification/five_taps
FIVE_TAPS_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/five_taps_function/report.json

# Build both source trees first. Where one cannot be built the check still runs, and fails on what is missing, so
# that every part reports.
FIVE_TAPS_TREES = $(MAKE) --no-print-directory five-taps-source || status=1; \
	$(MAKE) --no-print-directory dwell32-source || status=1

.PHONY: five-taps-case-coverage five-taps-compatibility five-taps-edge-cases five-taps-edge-cases-mutants \
        five-taps-group-delay five-taps-checks

# 4.0's cases in its model, and the stalls runs in the bench with a monitor on the rotation index
five-taps-case-coverage:
	@status=0; $(FIVE_TAPS_TREES); \
	$(FIVE_TAPS_CHECKS)/check_case_coverage.sh $(FIVE_TAPS_SOURCE) $(FIVE_TAPS_DESIGN) $(FIVE_TAPS_BUILD)/case_coverage \
	  $(DWELL32_SOURCE)/tests/cases || status=1; \
	exit $$status

# 3.0's bench runs on 4.0's RTL, with 3.0's ring expectations and 4.0's samples, against the expected differences
five-taps-compatibility:
	@status=0; $(FIVE_TAPS_TREES); \
	$(FIVE_TAPS_CHECKS)/check_compatibility.sh $(DWELL32_SOURCE) $(FIVE_TAPS_SOURCE) $(FIVE_TAPS_BUILD)/compatibility \
	  $(DWELL32_DESIGN) || status=1; \
	exit $$status

# 3.0's ring edge cases, written by 4.0's model, on 4.0's RTL, and then 3.0's mutants of them
FIVE_TAPS_EDGE_CASES_RUN = status=0; \
	$(MAKE) --no-print-directory five-taps-source || status=1; \
	verification/dwell32_cases/check_edge_cases.sh $(1) $(FIVE_TAPS_SOURCE) $(FIVE_TAPS_SOURCE)/rtl \
	  $(FIVE_TAPS_BUILD)/edge_cases $(FIVE_TAPS_DESIGN) || status=1; \
	exit $$status
five-taps-edge-cases:
	@$(call FIVE_TAPS_EDGE_CASES_RUN,)
five-taps-edge-cases-mutants:
	@$(call FIVE_TAPS_EDGE_CASES_RUN,--mutants)

# Group delay at three, four and five taps, and the first-sample latency of the last five-taps-function run
five-taps-group-delay:
	@status=0; $(FIVE_TAPS_TREES); \
	$(PYTHON) $(FIVE_TAPS_CHECKS)/group_delay.py $(FIVE_TAPS_SOURCE) $(FIVE_TAPS_SIGNOFF_REPORT) \
	  --reference $(DWELL32_SOURCE) || status=1; \
	exit $$status

# Every check above but the mutants
five-taps-checks:
	@status=0; \
	$(MAKE) --no-print-directory five-taps-case-coverage || status=1; \
	$(MAKE) --no-print-directory five-taps-compatibility || status=1; \
	$(MAKE) --no-print-directory five-taps-edge-cases || status=1; \
	$(MAKE) --no-print-directory five-taps-group-delay || status=1; \
	exit $$status
