# Unit bench and property checks of the plan table and the ring crossing

VERIFY_BUILD = build/verify_units

.PHONY: verify-units verify-units-bench verify-units-proofs
verify-units: verify-units-bench verify-units-proofs

# Plan switch bench on 1.0, 1.1 and 2.0, and on the mutant of each
verify-units-bench:
	@verification/check_units.sh $(VERIFY_BUILD)/units

# Crossing proofs and their bad inputs
verify-units-proofs:
	@verification/run_proofs.sh $(VERIFY_BUILD)/proofs
