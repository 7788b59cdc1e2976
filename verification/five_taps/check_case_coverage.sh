#!/usr/bin/env bash
# Five-tap coverage of the sign-off cases
set -u

usage="usage: verification/five_taps/check_case_coverage.sh SOURCE DESIGN OUT [REFERENCE_CASES]
  SOURCE is 4.0's built source tree (rtl, model, tb, tests/cases), DESIGN the design.json of its sign-off runs,
  REFERENCE_CASES the cases folder of 3.0, whose cases other than errors must be kept.
  COVERAGE_CASES replaces SOURCE/tests/cases, to check another cases folder against 4.0's model."
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
source_tree=$(realpath -m -s "$1")
design=$(realpath -m -s "$2")
mkdir -p "$3"
out=$(realpath -s "$3")
reference=""
if [ $# -ge 4 ]; then
  reference=$(realpath -m -s "$4")
fi
cases=$(realpath -m -s "${COVERAGE_CASES:-$source_tree/tests/cases}")
here=$(realpath "$(dirname "$0")")
cd "$here/../.."
start=$(date +%s)

say() {
  echo "case_coverage: $*"
}

model_part=PASS
bench_part=PASS
say "sources in $source_tree"
say "cases in $cases"
say "output in $out"

# Tools and inputs
for command in verilator python3 timeout; do
  if ! command -v "$command" > /dev/null; then
    say "$command is not installed"
    model_part=FAIL
    bench_part=FAIL
  fi
done
for item in "$source_tree/model/gannet_sfb_model.py" "$source_tree/tb/gannet_sfb_tb.sv" "$design" "$cases/stalls/in.hex"; do
  if [ ! -e "$item" ]; then
    say "missing $item (make five-taps-source builds 4.0's sources)"
    model_part=FAIL
    bench_part=FAIL
  fi
done
if [ -n "$reference" ] && [ ! -d "$reference" ]; then
  say "missing $reference (make dwell32-source builds 3.0's sources)"
  model_part=FAIL
fi

# Cases against the model
if [ $model_part = PASS ]; then
  say "model part: the cases run in 4.0's model"
  if ! python3 "$here/case_coverage.py" "$source_tree" "$design" --cases "$cases" ${reference:+--reference "$reference"} \
       > "$out/model.log" 2>&1; then
    model_part=FAIL
  fi
  sed 's/^/  /' "$out/model.log"
fi
say "model part $model_part"

# Stalls runs in the bench with the rotation monitor bound to the filter control
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if [ $bench_part = PASS ]; then
  say "bench part: rotation wraps held by stalls in each stalls run"
  files=()
  while IFS= read -r name; do
    files+=("$source_tree/rtl/$name")
  done < <(python3 -c 'import json, os, sys; [print(os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]]' \
             "$design")
  rm -rf "$out/bench"
  mkdir -p "$out/bench"
  build_start=$(date +%s)
  # Keep the calling make's flags from the simulator's own make, which would otherwise only print under make -n
  if env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --top-module gannet_sfb_tb -Mdir "$out/bench/obj" -o gannet_sfb_tb -j "${COVERAGE_THREADS:-2}" \
       "$source_tree/tb/gannet_sfb_tb.sv" "$source_tree/tb/models/sg13g2_slgcp_1.sv" \
       "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
       "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
       "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "${files[@]}" "$here/rotation_monitor.sv" \
       > "$out/bench/build.log" 2>&1; then
    say "bench built with the rotation monitor in $(( $(date +%s) - build_start )) s"
  else
    tail -n 20 "$out/bench/build.log" | sed 's/^/  /'
    say "bench build failed, see $out/bench/build.log"
    bench_part=FAIL
  fi
fi
if [ $bench_part = PASS ]; then
  seeds=$(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    words = dict(word[1:].split("=", 1) for word in entry.split() if "=" in word)
    if words["case"] == "stalls" and int(words.get("seed", 0)) != 0:
        print(words["seed"])' "$design")
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
  if [ -z "$seeds" ]; then
    say "no stalls run with a nonzero seed in $design"
    bench_part=FAIL
  fi
  for seed in $seeds; do
    log=$out/bench/stalls,seed=$seed.log
    timeout 300 "$out/bench/obj/gannet_sfb_tb" +case=stalls "+seed=$seed" "+cases=$cases" "+period_ns=$period" \
      > "$log" 2>&1
    status=$?
    line=$(grep '^\[rotation\]' "$log")
    held=$(echo "$line" | sed -n 's/.*, \([0-9]*\) held by a stall.*/\1/p')
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
      grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -n 6 | sed 's/^/  /'
      say "stalls seed $seed FAIL in the bench (exit status $status), see $log"
      bench_part=FAIL
    elif [ -z "$held" ]; then
      say "stalls seed $seed: no rotation monitor figures in $log"
      bench_part=FAIL
    elif [ "$held" -eq 0 ]; then
      say "stalls seed $seed: ${line#\[rotation\] }, none held by a stall"
      bench_part=FAIL
    else
      say "stalls seed $seed: ${line#\[rotation\] }"
    fi
  done
fi
say "bench part $bench_part"

say "total time $(( $(date +%s) - start )) s"
if [ $model_part = PASS ] && [ $bench_part = PASS ]; then
  say "PASS"
  exit 0
fi
say "FAIL (model part $model_part, bench part $bench_part)"
exit 1
