#!/usr/bin/env bash
# Response across a sample reset on every release, released and mended
set -u

usage="usage: [RESPONSE_BENCH=WRAPPER] [JOBS=N] [STEP_NS=S] verification/response_reset/run.sh OUT"
if [ $# -ne 1 ]; then
  echo "$usage"
  exit 1
fi

mkdir -p "$1"
out=$(realpath "$1")
cd "$(dirname "$0")/../.."
bench=verification/response_reset/response_reset_tb.sv
mend=eco/response_reset/rtl.patch
wrapper=$(realpath -m "${RESPONSE_BENCH:-tools/response_bench.sh}")
jobs=${JOBS:-4}
step_ns=${STEP_NS:-0.7}
kinds=(write_ident write_status write_ready read_0x0c commit_incomplete)
start=$(date +%s)

# Release, its source tree, its design file, TAPS and plan dwells. 2.2 has 2.1's RTL and clock, so it is not run.
releases=(
  "1.0 . design.json 3 16"
  "1.1 build/gannet_sfb_saturated/source eco/saturated/design.json 3 16"
  "2.0 build/gannet_sfb_four_taps/source derivative/four_taps/design.json 4 16"
  "2.1 build/gannet_sfb_four_taps_156/source derivative/four_taps_156/design.json 4 16"
  "2.3 build/gannet_sfb_gain_clip/source eco/gain_clip/design.json 4 16"
  "2.4 build/gannet_sfb_low_power/source derivative/low_power/design.json 4 16"
  "3.0 build/gannet_sfb_dwell32/source derivative/dwell32/design.json 4 32"
  "4.0 build/gannet_sfb_five_taps/source derivative/five_taps/design.json 5 32"
)

for file in "$bench" "$mend" "$wrapper"; do
  if [ ! -f "$file" ]; then
    echo "response_reset: FAIL (missing $file)"
    exit 1
  fi
done

# Copy a release's RTL, and apply the mend to the second copy
failed=0
runs=()
for entry in "${releases[@]}"; do
  read -r release source design taps dwells <<< "$entry"
  rm -rf "${out:?}/$release"
  if [ ! -f "$design" ] || [ ! -d "$source/rtl" ]; then
    echo "response_reset: $release FAIL (missing $design or $source/rtl)"
    failed=1
    continue
  fi
  period=$(python3 -c 'import json, sys
clocks = json.load(open(sys.argv[1]))["clocks"]
print([c["period_ns"] for c in clocks if c["port"] == "clk"][0])' "$design") || {
    echo "response_reset: $release FAIL (no clk period in $design)"
    failed=1
    continue
  }

  for copy in released mended; do
    folder=$out/$release/$copy
    mkdir -p "$folder"
    cp -r "$source/rtl" "$folder/"
    if [ "$copy" = mended ] && ! patch -p1 -s --no-backup-if-mismatch -d "$folder" < "$mend"; then
      echo "response_reset: $release FAIL ($mend does not apply)"
      failed=1
      continue
    fi

    # List the design files in the release's order, from the copy
    python3 -c 'import json, re, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(sys.argv[2] + "/" + re.sub(r"^.*?rtl/", "rtl/", name))' "$design" "$folder" > "$folder/design.f"
    runs+=("$release $copy $period $taps $dwells")
  done
done

# Run every copy, a few at a time
echo "response_reset: ${#runs[@]} runs, $jobs at a time, rst_n swept in steps of $step_ns ns"
running=0
for entry in "${runs[@]}"; do
  read -r release copy period taps dwells <<< "$entry"
  folder=$out/$release/$copy
  (
    begin=$(date +%s)
    "$wrapper" response_reset_tb "$bench" "$folder/design.f" "$folder/bench.log" +period_ns="$period" \
      +taps="$taps" +dwells="$dwells" +step_ns="$step_ns"
    echo $? > "$folder/status"
    result=$(grep -E '^BENCH (PASS|FAIL)' "$folder/bench.log" 2>/dev/null | tail -1)
    echo "response_reset: $release $copy ran in $(( $(date +%s) - begin )) s at clk $period ns: ${result:-no bench result}"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Judge one copy's run as a whole. A mended copy must pass, and a released one must end in the bench's own
# failure, which the kinds' lines below then account for.
judge() {
  local folder=$1
  local copy=$2
  local log=$folder/bench.log
  local status
  local last
  status=$(cat "$folder/status" 2>/dev/null || echo none)
  if [ ! -f "$log" ]; then
    echo "no log"
    return 1
  fi
  if [ "$status" = 124 ]; then
    echo "time-out, see $log"
    return 1
  fi
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$last" ]; then
    echo "exit $status without a bench result, a compile error or a crash, see $log"
    return 1
  fi
  if grep -q '^ERROR setup' "$log"; then
    echo "$(grep -c '^ERROR setup' "$log") setup errors, first: $(grep -m 1 '^ERROR setup' "$log")"
    return 1
  fi
  if [ "$copy" = mended ] && { [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ]; }; then
    echo "exit $status, $last"
    return 1
  fi
  if [ "$copy" = released ] && { [ "$status" != 1 ] || [[ "$last" != "BENCH FAIL"* ]]; }; then
    echo "exit $status, $last, where the fault must fail the bench"
    return 1
  fi
  return 0
}

# Report each release and kind on one line
for entry in "${releases[@]}"; do
  read -r release _ <<< "$entry"
  for copy in released mended; do
    problem=$(judge "$out/$release/$copy" "$copy")
    if [ $? -ne 0 ]; then
      echo "response_reset: $release $copy FAIL ($problem)"
      failed=1
    fi
  done
  for kind in "${kinds[@]}"; do
    line="$release $kind:"
    verdict=ok
    for copy in released mended; do
      result=$(grep -E "^KIND $kind points" "$out/$release/$copy/bench.log" 2>/dev/null)
      if [ -z "$result" ]; then
        line="$line $copy no result,"
        verdict=FAIL
        continue
      fi
      read -r _ _ _ points _ failures _ windows _ <<< "$result"
      if ! [[ "$points" =~ ^[0-9]+$ && "$failures" =~ ^[0-9]+$ ]]; then
        line="$line $copy result not understood ($result),"
        verdict=FAIL
        continue
      fi

      # Shorten a broken window to its span; the bench log lists every part
      parts=$(tr ',' '\n' <<< "$windows" | wc -l)
      if [ "$parts" -gt 3 ]; then
        windows="${windows%%-*}-${windows##*-} ns in $parts parts"
      else
        windows="$windows ns"
      fi
      if [ "$copy" = released ]; then
        if [ "$failures" -gt 0 ]; then
          line="$line released not refused at t = $windows ($failures of $points points),"
        else
          line="$line released refused at all $points points, the fault is not seen,"
          verdict=FAIL
        fi
      elif [ "$failures" -eq 0 ] && [ "$points" -gt 0 ]; then
        line="$line mended refused at all $points points"
      else
        line="$line mended not refused at t = $windows ($failures of $points points)"
        verdict=FAIL
      fi
    done
    echo "response_reset: $line $verdict"
    if [ "$verdict" != ok ]; then
      failed=1
    fi
  done
done

elapsed=$(( $(date +%s) - start ))
if [ $failed -ne 0 ]; then
  echo "response_reset: FAIL in $elapsed s"
  exit 1
fi
echo "response_reset: PASS in $elapsed s, every released copy fails and every mended copy passes"
