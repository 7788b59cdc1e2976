#!/usr/bin/env bash
# Ring edge cases of release 3.0
set -u

usage="usage: verification/dwell32_cases/check_edge_cases.sh [--mutants] SOURCE RTL OUT [DESIGN]
  SOURCE is 3.0's built source folder (model, tb), RTL the folder of the RTL under test, DESIGN the design.json
  that gives the clk period and the file order (default derivative/dwell32/design.json). With --mutants, every
  patch in mutants/ is also applied to a copy of RTL, and each must fail the rule that its name begins with."
mutants=0
if [ "${1:-}" = "--mutants" ]; then
  mutants=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
source_tree=$(realpath -m -s "$1")
rtl=$(realpath -m -s "$2")
mkdir -p "$3"
out=$(realpath -s "$3")
design=""
if [ $# -ge 4 ]; then
  design=$(realpath -m -s "$4")
fi
here=$(realpath "$(dirname "$0")")
cd "$here/../.."
design=${design:-$PWD/derivative/dwell32/design.json}
threads=${DWELL32_EDGE_CASES_THREADS:-2}
if [ "$threads" -gt 4 ]; then
  threads=4
fi
seeds=(0 1 2)
check_start=$(date +%s)

say() {
  echo "edge_cases: $*"
}

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

# Rules, the case that shows each, and the result of each on the RTL under test
rule_names=("" "LAST_DWELL write with bits above 4" "plan read of a word with bit 63 injected"
            "bank-1 commit refused for an incomplete mask")
rule_cases=("" last_dwell_bits bit63_read incomplete_commit)
rule_status=("" PASS PASS PASS)
fail_rule() {
  local rule=$1
  shift
  say "rule $rule (${rule_names[$rule]}): $*"
  rule_status[$rule]=FAIL
}
fail_all() {
  for rule in 1 2 3; do
    fail_rule "$rule" "$@"
  done
}

say "3.0 sources in $source_tree"
say "RTL in $rtl"
say "output in $out"

# Tools and inputs
inputs_ok=1
for command in verilator python3 timeout patch awk; do
  if ! command -v "$command" > /dev/null; then
    fail_all "$command is not installed"
    inputs_ok=0
  fi
done
for item in model/gannet_sfb_model.py model/make_cases.py tb/gannet_sfb_tb.sv tb/models/sg13g2_slgcp_1.sv; do
  if [ ! -f "$source_tree/$item" ]; then
    say "missing $source_tree/$item (make dwell32-source builds 3.0's sources)"
    inputs_ok=0
  fi
done
if [ ! -f "$design" ]; then
  say "missing $design"
  inputs_ok=0
fi
if [ $inputs_ok -eq 0 ]; then
  fail_all "the sources or tools are incomplete"
fi
period=""
if [ -f "$design" ]; then
  period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design" \
           2> /dev/null)
fi
if [ -z "$period" ]; then
  inputs_ok=0
  fail_all "no clock period in $design"
fi

# Cases from 3.0's own model, one writer run a rule so that a disagreement names its rule
cases_ok=("" 0 0 0)
if [ $inputs_ok -eq 1 ]; then
  say "writing the cases with 3.0's model at a clk period of $period ns"
  mkdir -p "$out/cases"
  for rule in 1 2 3; do
    name=${rule_cases[$rule]}
    start=$(date +%s.%N)
    if python3 "$here/edge_cases.py" "$source_tree" "$out/cases" --sample-period-ns "$period" "$name" \
         > "$out/cases/$name.log" 2>&1; then
      cases_ok[$rule]=1
      grep -v '^edge_cases: \(model from\|PASS\)' "$out/cases/$name.log" | sed 's/^/  /'
      say "rule $rule: case $name written in $(seconds_since "$start") s"
    else
      sed 's/^/  /' "$out/cases/$name.log"
      fail_rule "$rule" "the case $name cannot be written, or the model disagrees with the interface"
    fi
  done
fi

# Bench build, in the simulator and with the options of tb/run_bench.sh
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$source_tree/tb/models/sg13g2_slgcp_1.sv"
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

  # Take the files in the order of the design, then any that the folder adds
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
  local start
  start=$(date +%s.%N)
  # Keep the calling make's flags from the simulator's own make, which would otherwise only print under make -n
  if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module gannet_sfb_tb -Mdir "$folder/obj" -o gannet_sfb_tb -j "$threads" \
      "$source_tree/tb/gannet_sfb_tb.sv" "${models[@]}" "${files[@]}" > "$folder/build.log" 2>&1; then
    tail -n 20 "$folder/build.log" | sed 's/^/  /'
    say "bench build on $folder_rtl failed, see $folder/build.log"
    return 1
  fi
  say "bench built on $folder_rtl (${#files[@]} RTL files) in $(seconds_since "$start") s"
}

# One bench run, with its log and exit status side by side
run_bench() {
  local binary=$1
  local name=$2
  local seed=$3
  local log=$4
  mkdir -p "$(dirname "$log")"
  timeout 300 "$binary" "+case=$name" "+seed=$seed" "+cases=$out/cases" "+period_ns=$period" > "$log" 2>&1
  local status=$?
  echo "$status" > "${log%.log}.status"
  return $status
}
bench_passed() {
  local log=$1
  local status=$2
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

# Every case at every seed on one RTL folder. Sets rule_status and, for each rule that fails in the bench,
# bench_failed.
bench_failed=("" 0 0 0)
check_rtl() {
  local folder_rtl=$1
  local folder=$2
  local label=$3
  local rule
  local seed
  local name
  local log
  local status
  local start

  bench_failed=("" 0 0 0)
  if ! ls "$folder_rtl"/*.sv > /dev/null 2>&1; then
    fail_all "no RTL in $folder_rtl"
    return
  fi
  if ! build_bench "$folder_rtl" "$folder/bench"; then
    fail_all "the bench does not build on $label"
    return
  fi
  for rule in 1 2 3; do
    name=${rule_cases[$rule]}
    if [ "${cases_ok[$rule]}" -ne 1 ]; then
      fail_rule "$rule" "$name not run on $label, since its case was not written"
      continue
    fi
    for seed in "${seeds[@]}"; do
      log=$folder/runs/$name,seed=$seed.log
      start=$(date +%s.%N)
      run_bench "$folder/bench/obj/gannet_sfb_tb" "$name" "$seed" "$log"
      status=$?
      if bench_passed "$log" "$status"; then
        say "rule $rule: $name seed $seed on $label PASS in $(seconds_since "$start") s"
      else
        grep -E '^ERROR|BENCH FAIL|%Error' "$log" | head -n 6 | sed 's/^/  /'
        if grep -q '^BENCH FAIL' "$log"; then
          bench_failed[$rule]=1
        fi
        fail_rule "$rule" "$name seed $seed on $label FAIL (exit status $status), see $log"
      fi
    done
  done
}

# The RTL under test
if [ $inputs_ok -eq 1 ]; then
  check_rtl "$rtl" "$out" "the RTL under test"
fi
for rule in 1 2 3; do
  say "rule $rule (${rule_names[$rule]}) ${rule_status[$rule]}"
done
verdict=PASS
for rule in 1 2 3; do
  [ "${rule_status[$rule]}" = PASS ] || verdict=FAIL
done

# Mutants: each must fail its own rule in the bench, and the RTL under test must pass first
if [ $mutants -eq 1 ]; then
  say "mutants: each patch in $here/mutants on a copy of $rtl"
  if [ $verdict != PASS ]; then
    say "mutants: the RTL under test fails, so no mutant result can count"
  fi
  patches=("$here"/mutants/rule[1-3]_*.patch)
  if [ ! -f "${patches[0]}" ]; then
    say "mutants: no patch in $here/mutants"
    verdict=FAIL
    patches=()
  fi
  for patch_file in "${patches[@]}"; do
    mutant=$(basename "$patch_file" .patch)
    mutant_rule=${mutant:4:1}
    folder=$out/mutants/$mutant
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$rtl" "$folder/rtl"
    if ! patch -p1 -s --no-backup-if-mismatch -d "$folder" < "$patch_file"; then
      say "mutant $mutant FAIL (the patch does not apply)"
      verdict=FAIL
      continue
    fi
    start=$(date +%s.%N)
    say "mutant $mutant, made for rule $mutant_rule (${rule_names[$mutant_rule]})"
    saved=("${rule_status[@]}")
    rule_status=("" PASS PASS PASS)
    check_rtl "$folder/rtl" "$folder" "mutant $mutant"
    failing=()
    for rule in 1 2 3; do
      [ "${bench_failed[$rule]}" -eq 1 ] && failing+=("$rule")
    done
    own_caught=${bench_failed[$mutant_rule]}
    rule_status=("${saved[@]}")
    if [ $own_caught -eq 1 ]; then
      say "mutant $mutant caught by rule $mutant_rule (${rule_names[$mutant_rule]}), rules failing: ${failing[*]}," \
          "in $(seconds_since "$start") s"
    else
      say "mutant $mutant FAIL (rule $mutant_rule does not fail in the bench; rules failing: ${failing[*]:-none})"
      verdict=FAIL
    fi
  done
fi

say "total time $(( $(date +%s) - check_start )) s"
say "$verdict"
[ $verdict = PASS ]
