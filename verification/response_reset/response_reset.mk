# Response across a sample reset, on the released and mended RTL of every release

RESPONSE_RESET_BUILD = build/response_reset

.PHONY: response-reset
response-reset: saturated-source four-taps-source four-taps-156-source gain-clip-source low-power-source dwell32-source \
                five-taps-source
	@RESPONSE_BENCH=$(RUN_RESPONSE_BENCH) verification/response_reset/run.sh $(RESPONSE_RESET_BUILD)
