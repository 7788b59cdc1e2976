# Ring edge cases of release 3.0: LAST_DWELL bits above 4, bit 63 of an injected plan word, and a bank-1 commit
# refused for an incomplete mask

DWELL32_EDGE_CASES_SOURCE ?= build/gannet_sfb_dwell32/source
DWELL32_EDGE_CASES_RTL ?= $(DWELL32_EDGE_CASES_SOURCE)/rtl
DWELL32_EDGE_CASES_OUT ?= build/gannet_sfb_dwell32/edge_cases

# Build the default source tree first. Where it cannot be built the check still runs, and fails on what is missing.
DWELL32_EDGE_CASES_RUN = status=0; \
	$(if $(filter build/gannet_sfb_dwell32/source,$(DWELL32_EDGE_CASES_SOURCE)), \
	  $(MAKE) --no-print-directory dwell32-source || status=1;) \
	verification/dwell32_cases/check_edge_cases.sh $(1) $(DWELL32_EDGE_CASES_SOURCE) $(DWELL32_EDGE_CASES_RTL) \
	  $(DWELL32_EDGE_CASES_OUT) $(DWELL32_DESIGN) || status=1; \
	exit $$status

.PHONY: dwell32-edge-cases dwell32-edge-cases-mutants
dwell32-edge-cases:
	@$(call DWELL32_EDGE_CASES_RUN,)

# The same check, then every patch in verification/dwell32_cases/mutants, each of which must fail its own rule
dwell32-edge-cases-mutants:
	@$(call DWELL32_EDGE_CASES_RUN,--mutants)
