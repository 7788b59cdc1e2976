#!/usr/bin/env bash
# Plan switch bench on every release and its mutants
set -u

usage="usage: verification/check_units.sh OUT [SEED]"
if [ $# -lt 1 ]; then
  echo "$usage"
  exit 1
fi

mkdir -p "$1"
out=$(realpath "$1")
seed=${2:-1}
cd "$(dirname "$0")/.."

# Patch sets of each release, applied to a copy of the 1.0 RTL in the order that make applies them
releases=("1.0:" "1.1:eco/saturated/rtl.patch" "2.0:eco/saturated/rtl.patch derivative/four_taps/rtl.patch")

# Each mutant with the bench error that must report it
mutants=(
  "ready_next_bit_6:switch into dwell 6, write to another dwell.*mute 1, expected dwell 6 mute 0"
  "start_take_write_dwell:held switch into dwell [0-9]* by realignment: status dwell .* until the frame start"
)

# Copy the RTL and apply patches, stopping on any that does not apply
make_source() {
  local folder=$1
  shift
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/"
  for patch in "$@"; do
    if ! patch -p1 -s --no-backup-if-mismatch -d "$folder" < "$patch"; then
      echo "check_units: $patch does not apply in $folder"
      return 1
    fi
  done
}

failed=0
for entry in "${releases[@]}"; do
  release=${entry%%:*}
  read -r -a patches <<< "${entry#*:}"
  source_dir=$out/source_$release

  echo "check_units: release $release"
  if ! make_source "$source_dir" "${patches[@]}"; then
    failed=1
    continue
  fi

  # The bench must pass on the release
  if ! UNIT_BENCHES=plan_switch tools/unit_bench.sh "$source_dir/rtl" "$out/bench_$release" "$seed"; then
    echo "check_units: release $release FAIL (bench fails on the release)"
    failed=1
    continue
  fi

  # The bench must fail on each mutant with its own error, and not by a crash
  for mutant_entry in "${mutants[@]}"; do
    mutant=${mutant_entry%%:*}
    expected=${mutant_entry#*:}
    mutant_dir=$out/mutant_${mutant}_$release
    bench_dir=$out/mutant_bench_${mutant}_$release
    if ! make_source "$mutant_dir" "${patches[@]}" "verification/mutants/$mutant.patch"; then
      failed=1
      continue
    fi

    UNIT_BENCHES=plan_switch tools/unit_bench.sh "$mutant_dir/rtl" "$bench_dir" "$seed" > "$bench_dir.log" 2>&1
    status=$?
    log=$bench_dir/plan_switch.log
    if [ $status -eq 0 ]; then
      echo "check_units: release $release, $mutant FAIL (the mutant passes the bench)"
      failed=1
    elif ! grep -q '^BENCH FAIL' "$log" || ! grep -q "$expected" "$log"; then
      echo "check_units: release $release, $mutant FAIL (the run ended without the expected bench error, see $log)"
      failed=1
    else
      echo "check_units: release $release, $mutant caught:"
      grep -m 2 '^ERROR' "$log" | sed 's/^/  /'
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "check_units: FAIL"
  exit 1
fi
echo "check_units: PASS"
