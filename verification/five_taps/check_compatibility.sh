#!/usr/bin/env bash
# Ring compatibility of release 4.0 with 3.0
set -u

usage="usage: verification/five_taps/check_compatibility.sh SOURCE_3_0 SOURCE_4_0 OUT [DESIGN_3_0]
  SOURCE_3_0 and SOURCE_4_0 are the built source folders (rtl, tb, model, tests/cases) of 3.0 and 4.0, and
  DESIGN_3_0 the design.json whose bench runs are repeated (default derivative/dwell32/design.json).
  COMPATIBILITY_RTL replaces SOURCE_4_0/rtl as the RTL under test, and COMPATIBILITY_DIFFERENCES the list
  verification/five_taps/expected_differences.toml."
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
old=$(realpath -m -s "$1")
new=$(realpath -m -s "$2")
mkdir -p "$3"
out=$(realpath -s "$3")
design=""
if [ $# -ge 4 ]; then
  design=$(realpath -m -s "$4")
fi
rtl=$(realpath -m -s "${COMPATIBILITY_RTL:-$new/rtl}")
here=$(realpath "$(dirname "$0")")
differences=$(realpath -m -s "${COMPATIBILITY_DIFFERENCES:-$here/expected_differences.toml}")
cd "$here/../.."
design=${design:-$PWD/derivative/dwell32/design.json}
threads=${COMPATIBILITY_THREADS:-2}
start=$(date +%s)

say() {
  echo "compatibility: $*"
}

part1=PASS
part2=PASS
fail_part() {
  local part=$1
  shift
  say "part $part: $*"
  eval "part$part=FAIL"
}
fail_both() {
  fail_part 1 "$@"
  fail_part 2 "$@"
}

say "3.0 sources in $old"
say "4.0 sources in $new"
say "RTL under test in $rtl"
say "expected differences in $differences"
say "output in $out"

# Tools and inputs
inputs_ok=1
for command in verilator python3 timeout; do
  if ! command -v "$command" > /dev/null; then
    fail_both "$command is not installed"
    inputs_ok=0
  fi
done
for tree in "$old" "$new"; do
  for item in rtl tb/gannet_sfb_tb.sv tb/models/sg13g2_slgcp_1.sv model/gannet_sfb_model.py model/make_cases.py tests/cases; do
    if [ ! -e "$tree/$item" ]; then
      say "missing $tree/$item (make dwell32-source and make five-taps-source build the sources)"
      inputs_ok=0
    fi
  done
done
if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  say "no RTL in $rtl"
  inputs_ok=0
fi
for item in "$design" "$differences"; do
  if [ ! -f "$item" ]; then
    say "missing $item"
    inputs_ok=0
  fi
done
period=""
if [ -f "$design" ]; then
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design" \
           2> /dev/null)
fi
if [ -z "$period" ]; then
  say "no clock period in $design"
  inputs_ok=0
fi
if [ $inputs_ok -eq 0 ]; then
  fail_both "the sources, tools or lists are incomplete"
fi

# Cases: 3.0's writer over 4.0's model for the samples, 3.0's words and ring expectations kept
cases_ok=0
if [ $inputs_ok -eq 1 ]; then
  say "writing 3.0's cases with 4.0's model, and the PARITY_INJECT case with both models"
  case_start=$(date +%s)
  if python3 "$here/compatibility_cases.py" regenerate "$old" "$new" "$out/model_4.0" --sample-period-ns "$period" \
       > "$out/model_4.0.log" 2>&1 \
     && python3 "$here/compatibility_cases.py" regenerate "$old" "$old" "$out/model_3.0" parity_inject_all_ones \
       --sample-period-ns "$period" > "$out/model_3.0.log" 2>&1; then
    rm -rf "$out/cases"
    if python3 "$here/compatibility_cases.py" merge "$old/tests/cases" "$out/model_4.0" "$out/cases" \
         workload stalls ring errors framing ramp reset_sample reset_ring ring_stall saturated > "$out/merge.log" 2>&1 \
       && python3 "$here/compatibility_cases.py" merge "$out/model_3.0" "$out/model_4.0" "$out/cases" \
         parity_inject_all_ones >> "$out/merge.log" 2>&1; then
      cases_ok=1
    fi
  fi
  cat "$out/model_4.0.log" "$out/model_3.0.log" "$out/merge.log" 2> /dev/null | grep -v ' PASS$' | sed 's/^/  /'
  if [ $cases_ok -eq 1 ]; then
    say "cases written in $(( $(date +%s) - case_start )) s"
  else
    fail_both "the cases could not be written"
  fi
fi

# Bench build, in the simulator with 3.0's testbench and the options of tb/run_bench.sh
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$old/tb/models/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")
build_bench() {
  local folder_rtl=$1
  local folder=$2
  local files=()
  local name
  local build_start

  # Take the files in 3.0's order, then any that the folder adds
  while IFS= read -r name; do
    [ -f "$folder_rtl/$name" ] && files+=("$folder_rtl/$name")
  done < <(python3 -c 'import json, os, sys; [print(os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]]' \
             "$design")
  for name in "$folder_rtl"/*.sv; do
    case " ${files[*]} " in
      *" $name "*) ;;
      *) files+=("$name") ;;
    esac
  done

  rm -rf "$folder"
  mkdir -p "$folder"
  printf '%s\n' "${files[@]}" > "$folder/files.txt"
  build_start=$(date +%s)
  # Keep the calling make's flags from the simulator's own make, which would otherwise only print under make -n
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module gannet_sfb_tb -Mdir "$folder/obj" -o gannet_sfb_tb -j "$threads" \
      "$old/tb/gannet_sfb_tb.sv" "${models[@]}" "${files[@]}" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log" | sed 's/^/  /'
    say "bench build on $folder_rtl failed, see $folder/build.log"
    return 1
  fi
  say "bench built on $folder_rtl (${#files[@]} RTL files) in $(( $(date +%s) - build_start )) s"
}

run_bench() {
  local binary=$1
  local cases=$2
  local log=$3
  shift 3
  mkdir -p "$(dirname "$log")"
  # shellcheck disable=SC2068
  timeout 300 "$binary" $@ "+cases=$cases" "+period_ns=$period" > "$log" 2>&1
  local status=$?
  echo "$status" > "${log%.log}.status"
  return $status
}
bench_passed() {
  local log=$1
  local status=$2
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}
run_name() {
  echo "$*" | sed 's/+//g; s/ /,/g'
}

bench_new=""
bench_old=""
if [ $cases_ok -eq 1 ]; then
  if build_bench "$rtl" "$out/bench_4.0"; then
    bench_new=$out/bench_4.0/obj/gannet_sfb_tb
  else
    fail_both "the bench does not build on the RTL under test"
  fi
  if build_bench "$old/rtl" "$out/bench_3.0"; then
    bench_old=$out/bench_3.0/obj/gannet_sfb_tb
  else
    fail_part 2 "the bench does not build on 3.0's RTL"
  fi
fi

# Part 1: 3.0's runs and the PARITY_INJECT case on the RTL under test, each difference against the list
say "part 1: 3.0's bench runs on the RTL under test, 3.0's ring expectations, 4.0's samples"
if [ -n "$bench_new" ]; then
  runs=()
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(" ".join(word for word in entry.split() if not word.startswith(("+cases=", "+period_ns="))))' "$design")
  if [ ${#runs[@]} -ne 12 ]; then
    fail_part 1 "$design lists ${#runs[@]} bench runs, not 12"
  fi
  runs+=("+case=parity_inject_all_ones")
  names=()
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    names+=("$name")
    log=$out/part1/$name.log
    # shellcheck disable=SC2086
    run_bench "$bench_new" "$out/cases" "$log" $plusargs
    status=$?
    if python3 "$here/differences.py" "$differences" --run "$name" "$log" "$status" > "$log.judged" 2>&1; then
      sed 's/^/  /' "$log.judged"
    else
      sed 's/^/  /' "$log.judged"
      fail_part 1 "$name does not match the expected differences"
    fi
  done
  if ! python3 "$here/differences.py" "$differences" --runs "${names[@]}" > "$out/part1/unused.txt" 2>&1; then
    sed 's/^/  /' "$out/part1/unused.txt"
    fail_part 1 "the list names a run that was not made"
  fi
  say "part 1: ${#runs[@]} runs made"
else
  fail_part 1 "cannot run"
fi
say "part 1 $part1"

# Part 2: PARITY_INJECT read back after a write of all ones, each release against its own model
say "part 2: PARITY_INJECT written with all ones, on 3.0's RTL and on the RTL under test"
if [ -n "$bench_old" ] && [ -n "$bench_new" ]; then
  for release in 3.0 4.0; do
    binary=$bench_new
    cases=$out/model_4.0
    value=0x3F
    label="the RTL under test"
    if [ $release = 3.0 ]; then
      binary=$bench_old
      cases=$out/model_3.0
      value=0x1F
      label="3.0's RTL"
    fi
    log=$out/part2/$release/case=parity_inject_all_ones.log
    run_bench "$binary" "$cases" "$log" +case=parity_inject_all_ones
    status=$?
    if bench_passed "$log" "$status"; then
      say "part 2: PARITY_INJECT reads back $value on $label, as the $release model gives, PASS"
    else
      grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -n 8 | sed 's/^/  /'
      fail_part 2 "PARITY_INJECT does not read back $value on $label, see $log"
    fi
  done
else
  fail_part 2 "cannot run"
fi
say "part 2 $part2"

say "total time $(( $(date +%s) - start )) s"
if [ $part1 = PASS ] && [ $part2 = PASS ]; then
  say "PASS"
  exit 0
fi
say "FAIL (part 1 $part1, part 2 $part2)"
exit 1
