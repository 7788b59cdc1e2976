#!/usr/bin/env bash
# Ring compatibility of release 3.0 with 2.4
set -u

usage="usage: verification/compatibility/check_compatibility.sh SOURCE_2_4 RTL_3_0 OUT [DESIGN_2_4]
  SOURCE_2_4 is 2.4's built source folder (rtl, tb, model, tests/cases), RTL_3_0 the folder of 3.0's RTL,
  DESIGN_2_4 the design.json whose bench runs are repeated (default derivative/low_power/design.json)."
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
base=$(realpath -m -s "$1")
new_rtl=$(realpath -m -s "$2")
mkdir -p "$3"
out=$(realpath -s "$3")
design=""
if [ $# -ge 4 ]; then
  design=$(realpath -m -s "$4")
fi
here=$(realpath "$(dirname "$0")")
cd "$here/../.."
design=${design:-$PWD/derivative/low_power/design.json}
differences=$here/expected_differences.toml
threads=${COMPATIBILITY_THREADS:-4}
if [ "$threads" -gt 4 ]; then
  threads=4
fi

say() {
  echo "compatibility: $*"
}

# Results of each part: PASS unless a step fails or cannot run
part1=PASS
part2=PASS
part3=PASS
fail_part() {
  local part=$1
  shift
  say "part $part: $*"
  eval "part$part=FAIL"
}

say "2.4 sources in $base"
say "3.0 RTL in $new_rtl"
say "output in $out"

# Tools and inputs
for command in verilator python3 timeout; do
  if ! command -v "$command" > /dev/null; then
    fail_part 1 "$command is not installed"
    fail_part 2 "$command is not installed"
    fail_part 3 "$command is not installed"
  fi
done
base_ok=1
for item in rtl tb/gannet_sfb_tb.sv tb/models/sg13g2_slgcp_1.sv model/gannet_sfb_model.py model/make_cases.py tests/cases; do
  if [ ! -e "$base/$item" ]; then
    say "missing $base/$item (make low-power-source builds 2.4's sources)"
    base_ok=0
  fi
done
if [ $base_ok -eq 0 ]; then
  fail_part 1 "2.4's sources are incomplete"
  fail_part 2 "2.4's sources are incomplete"
  fail_part 3 "2.4's sources are incomplete"
fi
new_ok=1
if ! ls "$new_rtl"/*.sv > /dev/null 2>&1; then
  say "no RTL in $new_rtl (make dwell32-source builds 3.0's sources)"
  new_ok=0
  fail_part 1 "3.0's RTL is missing"
  fail_part 2 "3.0's RTL is missing"
fi
for item in "$design" "$differences"; do
  if [ ! -f "$item" ]; then
    fail_part 1 "missing $item"
  fi
done

# Bench build, in the simulator and with the options of tb/run_bench.sh
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$base/tb/models/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")
build_bench() {
  local rtl=$1
  local folder=$2
  local files=()
  local name

  # Take the files in 2.4's order, then any that the folder adds
  while IFS= read -r name; do
    [ -f "$rtl/$name" ] && files+=("$rtl/$name")
  done < <(python3 -c 'import json, os, sys; [print(os.path.basename(f)) for f in json.load(open(sys.argv[1]))["files"]]' \
             "$design")
  for name in "$rtl"/*.sv; do
    case " ${files[*]} " in
      *" $name "*) ;;
      *) files+=("$name") ;;
    esac
  done

  rm -rf "$folder"
  mkdir -p "$folder"
  printf '%s\n' "${files[@]}" > "$folder/files.txt"
  local start
  start=$(date +%s)
  # Keep the calling make's flags from the simulator's own make, which would otherwise only print under make -n
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module gannet_sfb_tb -Mdir "$folder/obj" -o gannet_sfb_tb -j "$threads" \
      "$base/tb/gannet_sfb_tb.sv" "${models[@]}" "${files[@]}" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log"
    say "bench build on $rtl failed, see $folder/build.log"
    return 1
  fi
  say "bench built on $rtl (${#files[@]} RTL files) in $(( $(date +%s) - start )) s"
}

# One bench run. Its log and exit status go beside each other.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design" \
         2> /dev/null)
if [ -z "$period" ]; then
  base_ok=0
  fail_part 1 "no clock period in $design"
  fail_part 2 "no clock period in $design"
  fail_part 3 "no clock period in $design"
fi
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

# Cases of parts 2 and 3 from 2.4's own model
cases_ok=0
if [ $base_ok -eq 1 ]; then
  say "generating the cases of parts 2 and 3 with 2.4's model"
  if python3 "$here/compatibility_cases.py" "$base" "$out/cases" --sample-period-ns "$period" \
       > "$out/cases.log" 2>&1; then
    cases_ok=1
    sed 's/^/  /' "$out/cases.log"
  else
    sed 's/^/  /' "$out/cases.log"
    fail_part 2 "the cases could not be generated"
    fail_part 3 "the cases could not be generated"
  fi
fi

# Benches of both releases
bench_old=""
bench_new=""
if [ $base_ok -eq 1 ]; then
  if build_bench "$base/rtl" "$out/bench_2.4"; then
    bench_old=$out/bench_2.4/obj/gannet_sfb_tb
  else
    fail_part 2 "the bench does not build on 2.4's RTL"
    fail_part 3 "the bench does not build on 2.4's RTL"
  fi
  if [ $new_ok -eq 1 ]; then
    if build_bench "$new_rtl" "$out/bench_3.0"; then
      bench_new=$out/bench_3.0/obj/gannet_sfb_tb
    else
      fail_part 1 "the bench does not build on 3.0's RTL"
      fail_part 2 "the bench does not build on 3.0's RTL"
    fi
  fi
fi

# Part 1: 2.4's bench runs on 3.0's RTL, each difference against the list
say "part 1: 2.4's bench runs on 3.0's RTL"
runs=()
if [ -n "$bench_new" ] && [ -f "$design" ] && [ -f "$differences" ]; then
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(" ".join(word for word in entry.split() if not word.startswith(("+cases=", "+period_ns="))))' "$design")
  if [ ${#runs[@]} -eq 0 ]; then
    fail_part 1 "$design lists no bench runs"
  fi
  names=()
  for plusargs in "${runs[@]}"; do
    name=$(run_name "$plusargs")
    names+=("$name")
    log=$out/part1/$name.log
    # shellcheck disable=SC2086
    run_bench "$bench_new" "$base/tests/cases" "$log" $plusargs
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
  say "part 1: ${#runs[@]} runs of 2.4's bench made"
else
  fail_part 1 "cannot run"
fi
say "part 1 $part1"

# Part 2: bits that 2.4 ignores, on both releases with the same expected results
say "part 2: a 2.x host setting the bits that 2.4 ignores, on 2.4's and 3.0's RTL"
part2_runs=("+case=ignored_bits" "+case=ignored_bits +seed=1" "+case=ignored_bits +seed=2")
if [ $cases_ok -eq 1 ] && [ -n "$bench_old" ] && [ -n "$bench_new" ]; then
  for plusargs in "${part2_runs[@]}"; do
    name=$(run_name "$plusargs")
    for release in 2.4 3.0; do
      binary=$bench_old
      [ $release = 3.0 ] && binary=$bench_new
      log=$out/part2/$release/$name.log
      # shellcheck disable=SC2086
      run_bench "$binary" "$out/cases" "$log" $plusargs
      status=$?
      if bench_passed "$log" "$status"; then
        say "part 2: $name on $release PASS"
      else
        grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -n 8 | sed 's/^/  /'
        fail_part 2 "$name on $release FAIL, see $log"
      fi
    done
  done
else
  fail_part 2 "cannot run"
fi
say "part 2 $part2"

# Part 3: 3.0's commands and registers sent to 2.4's RTL, refused, with traffic unchanged
say "part 3: 3.0's commands and registers sent to 2.4's RTL"
part3_runs=("+case=new_commands" "+case=new_commands +seed=1" "+case=new_commands +seed=3")
if [ $cases_ok -eq 1 ] && [ -n "$bench_old" ]; then
  for plusargs in "${part3_runs[@]}"; do
    name=$(run_name "$plusargs")
    log=$out/part3/$name.log
    # shellcheck disable=SC2086
    run_bench "$bench_old" "$out/cases" "$log" $plusargs
    status=$?
    if bench_passed "$log" "$status"; then
      say "part 3: $name on 2.4 PASS"
    else
      grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -n 8 | sed 's/^/  /'
      fail_part 3 "$name on 2.4 FAIL, see $log"
    fi
  done
else
  fail_part 3 "cannot run"
fi
say "part 3 $part3"

# Verdict
if [ $part1 = PASS ] && [ $part2 = PASS ] && [ $part3 = PASS ]; then
  say "PASS"
  exit 0
fi
say "FAIL (part 1 $part1, part 2 $part2, part 3 $part3)"
exit 1
