# Unit bench and property checks of the plan table and the ring crossing

VERIFY_BUILD = build/verify_units

.PHONY: verify-units verify-units-bench verify-units-proofs verify-ring-period verify-clock-period low-power-proofs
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

# The 2.0, 2.1 and 3.0 bench runs with ring_clk 3% fast and slow
verify-ring-period: four-taps-source four-taps-156-source dwell32-source
	@status=0; \
	verification/ring_period.sh $(VERIFY_BUILD)/ring_2.0 $(FOUR_TAPS_DESIGN) 48.5 51.5 || status=1; \
	verification/ring_period.sh $(VERIFY_BUILD)/ring_2.1 $(GRADE_DESIGN) 48.5 51.5 || status=1; \
	verification/ring_period.sh $(VERIFY_BUILD)/ring_3.0 $(DWELL32_DESIGN) 48.5 51.5 || status=1; \
	exit $$status

# The 3.0 bench runs at the ends of its clk band, and just outside it, where reset_sample and errors must fail
verify-clock-period: dwell32-source
	@status=0; \
	verification/clock_period.sh $(VERIFY_BUILD)/clock_3.0 $(DWELL32_DESIGN) 6.2 7.8 || status=1; \
	for outside in 6.0:reset_sample 8.0:errors; do \
	  period=$${outside%%:*}; run=$${outside#*:}; log=$(VERIFY_BUILD)/clock_3.0_$$period.log; \
	  verification/clock_period.sh $(VERIFY_BUILD)/clock_3.0_$$period $(DWELL32_DESIGN) $$period > $$log 2>&1; \
	  if grep -q "^clock_period: FAIL case=$$run at clk $$period ns (BENCH FAIL" $$log; then \
	    echo "clock_period: $$run fails at $$period ns, outside the band, as it must"; \
	  else \
	    echo "clock_period: $$run does not fail at $$period ns as it must (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
