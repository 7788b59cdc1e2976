#!/usr/bin/env bash
# Plan switch bench on release 3.0 and its mutants
set -u

usage="usage: verification/check_units_dwell32.sh OUT RTL_DIR [SEED]"
if [ $# -lt 2 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
mkdir -p "$1"
out=$(realpath "$1")
rtl_dir=$(realpath -m "$2")
seed=${3:-1}
cd "$(dirname "$0")/.."

if [ ! -f "$rtl_dir/sfb_plan_table.sv" ]; then
  echo "check_units_dwell32: no plan table in $rtl_dir"
  echo "check_units_dwell32: FAIL"
  exit 1
fi

# Each mutant with the bench error that must report it
mutants=(
  "dwell32_ready_next_bit_22:switch into dwell 22, write to another dwell.*mute 1, expected dwell 22 mute 0"
  "dwell32_start_take_write_dwell:held switch into dwell [0-9]* by realignment: status dwell .* until the frame start"
  "dwell32_read_busy_clears_ready:plan read of the new dwell, offset .*: ready bits .*, expected"
  "dwell32_write_busy_dwell_xor_8:write to another dwell in the same bank, offset .*: refused 1, expected 0"
  "dwell32_ring_read_counted:corrected and uncorrectable events .*, expected 00 from the pipeline read"
)

# Copy the RTL and apply patches, stopping on any that does not apply
make_source() {
  local folder=$1
  shift
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp -r "$rtl_dir/." "$folder/rtl/"
  for patch in "$@"; do
    if ! patch -p1 -s --no-backup-if-mismatch -d "$folder" < "$patch"; then
      echo "check_units_dwell32: $patch does not apply in $folder"
      return 1
    fi
  done
}

failed=0
source_dir=$out/source

# The bench must pass on the release
echo "check_units_dwell32: release 3.0 from $rtl_dir, seed $seed"
if ! make_source "$source_dir"; then
  failed=1
elif ! UNIT_BENCHES=plan_switch_dwell32 tools/unit_bench.sh "$source_dir/rtl" "$out/bench" "$seed"; then
  echo "check_units_dwell32: release 3.0 FAIL (bench fails on the release)"
  failed=1
fi

# The bench must fail on each mutant with its own error, and not by a crash
for mutant_entry in "${mutants[@]}"; do
  mutant=${mutant_entry%%:*}
  expected=${mutant_entry#*:}
  mutant_dir=$out/mutant_$mutant
  bench_dir=$out/mutant_bench_$mutant
  echo "check_units_dwell32: mutant $mutant"
  if ! make_source "$mutant_dir" "verification/mutants/$mutant.patch"; then
    failed=1
    continue
  fi

  mkdir -p "$bench_dir"
  UNIT_BENCHES=plan_switch_dwell32 tools/unit_bench.sh "$mutant_dir/rtl" "$bench_dir" "$seed" > "$bench_dir.log" 2>&1
  status=$?
  log=$bench_dir/plan_switch_dwell32.log
  if [ $status -eq 0 ]; then
    echo "check_units_dwell32: $mutant FAIL (the mutant passes the bench)"
    failed=1
  elif [ ! -f "$log" ] || ! grep -q '^BENCH FAIL' "$log" || ! grep -q "$expected" "$log"; then
    echo "check_units_dwell32: $mutant FAIL (the run ended without the expected bench error, see $bench_dir.log)"
    failed=1
  else
    echo "check_units_dwell32: $mutant caught, $(grep -m 1 '^BENCH FAIL' "$log")"
    grep -m 2 '^ERROR' "$log" | sed 's/^/  /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "check_units_dwell32: FAIL"
  exit 1
fi
echo "check_units_dwell32: PASS"
