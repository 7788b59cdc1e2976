#!/usr/bin/env bash
# Plan switch bench on every release, and on its mutant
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
mutant=verification/mutants/ready_next_bit_6.patch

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
  mutant_dir=$out/mutant_$release

  echo "check_units: release $release"
  if ! make_source "$source_dir" "${patches[@]}" || ! make_source "$mutant_dir" "${patches[@]}" "$mutant"; then
    failed=1
    continue
  fi

  # The bench must pass on the release
  if ! UNIT_BENCHES=plan_switch tools/unit_bench.sh "$source_dir/rtl" "$out/bench_$release" "$seed"; then
    echo "check_units: release $release FAIL (bench fails on the release)"
    failed=1
    continue
  fi

  # The bench must fail on the mutant, by finding the wrong mute of dwell 6, and not by a crash
  UNIT_BENCHES=plan_switch tools/unit_bench.sh "$mutant_dir/rtl" "$out/mutant_bench_$release" "$seed" \
    > "$out/mutant_bench_$release.log" 2>&1
  status=$?
  log=$out/mutant_bench_$release/plan_switch.log
  if [ $status -eq 0 ]; then
    echo "check_units: release $release FAIL (the mutant passes the bench)"
    failed=1
  elif ! grep -q '^BENCH FAIL' "$log" || ! grep -q 'switch into dwell 6, write to another dwell.*mute 1, expected dwell 6 mute 0' "$log"; then
    echo "check_units: release $release FAIL (the mutant run ended without the expected bench error, see $log)"
    failed=1
  else
    echo "check_units: release $release, mutant caught:"
    grep -m 2 '^ERROR' "$log" | sed 's/^/  /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "check_units: FAIL"
  exit 1
fi
echo "check_units: PASS"
