# Unit bench and property checks of the plan table and the ring crossing

VERIFY_BUILD = build/verify_units

.PHONY: verify-units verify-units-bench verify-units-proofs verify-ring-period low-power-proofs
verify-units: verify-units-bench verify-units-proofs

# Plan switch bench on 1.0, 1.1 and 2.0, and on the mutant of each
verify-units-bench:
	@verification/check_units.sh $(VERIFY_BUILD)/units

# Crossing proofs and their bad inputs
verify-units-proofs:
	@verification/run_proofs.sh $(VERIFY_BUILD)/proofs

# The same proofs on the gated crossing of 2.4
low-power-proofs: low-power-source
	@verification/run_proofs.sh $(VERIFY_BUILD)/proofs_2.4 $(LOW_POWER_SOURCE)/rtl

# The 2.0 and 2.1 bench runs with ring_clk 3% fast and slow
verify-ring-period: four-taps-source four-taps-156-source
	@status=0; \
	verification/ring_period.sh $(VERIFY_BUILD)/ring_2.0 $(FOUR_TAPS_DESIGN) 48.5 51.5 || status=1; \
	verification/ring_period.sh $(VERIFY_BUILD)/ring_2.1 $(GRADE_DESIGN) 48.5 51.5 || status=1; \
	exit $$status
