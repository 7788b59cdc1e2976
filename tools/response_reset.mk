# Top-level bench with the SRAM models, one compile and run a call
RUN_RESPONSE_BENCH = tools/response_bench.sh
