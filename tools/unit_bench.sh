#!/usr/bin/env bash
# Unit testbenches of the SATURATED counter
set -u

usage="usage: tools/unit_bench.sh RTL_DIR OUT [SEED]"
if [ $# -lt 2 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
rtl_dir=$(realpath -m "$1")
mkdir -p "$2"
out=$(realpath "$2")
seed=${3:-1}
cd "$(dirname "$0")/.."

# Run one testbench, which passes only on a clean exit ending in BENCH PASS
run_bench() {
  local name=$1
  local top=$2
  local options=$3
  shift 3
  local log="$out/$name.log"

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

if [ $failed -ne 0 ]; then
  echo "unit_bench: FAIL"
  exit 1
fi
echo "unit_bench: PASS"
