#!/usr/bin/env bash
# Unit testbenches in Poppy
set -u

usage="usage: [UNIT_BENCHES='NAME ...'] tools/unit_bench.sh RTL_DIR OUT [SEED]"
if [ $# -lt 2 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
rtl_dir=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
seed=${3:-1}
benches=${UNIT_BENCHES:-sum sum_random_start registers plan_switch}
cd "$(dirname "$0")/.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Run one testbench, which passes only on a clean exit ending in BENCH PASS
run_bench() {
  local name=$1
  local top=$2
  local options=$3
  shift 3
  local log="$out/$name.log"

  if [[ " $benches " != *" $name "* ]]; then
    return 0
  fi

  echo "unit_bench: $name on $rtl_dir, seed $seed"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "unit_bench: $name FAIL (missing $file)"
      return 1
    fi
  done
  printf '%s\n' "$@" > "$out/$name.f"

  # shellcheck disable=SC2086
  timeout 60 poppy sim -f "$out/$name.f" --top "$top" --seed "$seed" $options 2>&1 | tee "$log" \
    | grep -E --line-buffered '^(\[|ERROR|BENCH)'
  local status=${PIPESTATUS[0]}
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "unit_bench: $name FAIL (exit $status, last line: $last)"
    return 1
  fi
  echo "unit_bench: $name PASS"
}

failed=0

sum_files=(eco/saturated/sum_tb.sv tb/models/sg13g2_slgcp_1.sv
  "$rtl_dir/sfb_clock_gate.sv" "$rtl_dir/sfb_round_saturate.sv" "$rtl_dir/sfb_sum.sv")
run_bench sum sum_tb "" "${sum_files[@]}" || failed=1

# Start the tap sum's registers at random too, as after power-up, where unknown totals must never count
run_bench sum_random_start sum_tb "--two-state=random:$seed --two-state-module sfb_sum" "${sum_files[@]}" || failed=1

run_bench registers registers_tb "" eco/saturated/registers_tb.sv "$rtl_dir/sfb_registers.sv" || failed=1

# Plan requests at dwell switches, on the stream input, dwell sequencer and plan table of any release
plan_switch_files=(verification/plan_switch_tb.sv tb/models/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$rtl_dir/sfb_clock_gate.sv" "$rtl_dir/sfb_advance.sv" "$rtl_dir/sfb_stream_in.sv"
  "$rtl_dir/sfb_dwell_sequencer.sv" "$rtl_dir/sfb_secded_encode.sv" "$rtl_dir/sfb_secded_decode.sv"
  "$rtl_dir/sfb_sram_1p_256x64.sv" "$rtl_dir/sfb_plan_table.sv")
run_bench plan_switch plan_switch_tb "-nospecify" "${plan_switch_files[@]}" || failed=1

# The same on release 3.0's 32 dwells, whose plan table holds both banks in two instances of the one wrapper. It
# runs only when named, because its ports do not fit 1.0 to 2.4.
plan_switch_dwell32_files=(verification/plan_switch_dwell32_tb.sv tb/models/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$rtl_dir/sfb_clock_gate.sv" "$rtl_dir/sfb_advance.sv" "$rtl_dir/sfb_stream_in.sv"
  "$rtl_dir/sfb_dwell_sequencer.sv" "$rtl_dir/sfb_secded_encode.sv" "$rtl_dir/sfb_secded_decode.sv"
  "$rtl_dir/sfb_sram_1p_256x64.sv" "$rtl_dir/sfb_plan_table.sv")
run_bench plan_switch_dwell32 plan_switch_dwell32_tb "-nospecify" "${plan_switch_dwell32_files[@]}" || failed=1

# Release 2.3's clip count, from the gain stage into the register file, also from random unreset contents
gain_clip_files=(eco/gain_clip/gain_clip_tb.sv tb/models/sg13g2_slgcp_1.sv
  "$rtl_dir/sfb_clock_gate.sv" "$rtl_dir/sfb_gain.sv" "$rtl_dir/sfb_registers.sv")
run_bench gain_clip gain_clip_tb "" "${gain_clip_files[@]}" || failed=1
run_bench gain_clip_random_start gain_clip_tb "--two-state=random:$seed --two-state-module sfb_gain" \
  "${gain_clip_files[@]}" || failed=1

if [ $failed -ne 0 ]; then
  echo "unit_bench: FAIL"
  exit 1
fi
echo "unit_bench: PASS"
