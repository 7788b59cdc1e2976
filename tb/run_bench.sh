#!/usr/bin/env bash
# Top-level testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build/logs"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Collect the design and bench sources
if [ -n "${BENCH_DUT:-}" ]; then
  design_files=$BENCH_DUT
elif [ -f design.json ]; then
  design_files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))')
else
  echo "run_bench: design.json is missing and BENCH_DUT is not set" >&2
  exit 1
fi
model_files="tb/models/sg13g2_slgcp_1.sv
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
if [ -n "${BENCH_DUT:-}" ]; then
  model_files=""
fi

# Read the runs from design.json, else take the full list
runs=()
if [ -f design.json ] && [ -z "${BENCH_DUT:-}" ]; then
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  runs=("+case=workload" "+case=stalls +seed=1" "+case=stalls +seed=2" "+case=stalls +seed=3"
        "+case=ring" "+case=errors" "+case=framing" "+case=ramp" "+case=reset_sample"
        "+case=reset_ring" "+case=ring_stall" "+case=stalls +seed=4")
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build once
echo "run_bench: building the bench"
start=$(date +%s.%N)
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module gannet_sfb_tb -Mdir "$build/obj" -o gannet_sfb_tb -j "$(nproc)" \
    tb/gannet_sfb_tb.sv $model_files $design_files > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "run_bench: build failed"
  exit 1
fi
printf 'run_bench: built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# Run each plusargs entry from the project root
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/gannet_sfb_tb" $plusargs ${BENCH_CASES:+"+cases=$BENCH_CASES"} +period_ns=7.2727 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf 'run_bench: %-28s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -E '^FIGURE (latency_cycles|output_samples_per_cycle|switch_sample_index)' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'run_bench: all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
