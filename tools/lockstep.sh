#!/usr/bin/env bash
# Lockstep runs of changed units in Poppy
set -u

usage="usage: tools/lockstep.sh [--mutant PATCH] REFERENCE_RTL CHANGED_RTL OUT [SEEDS] [UNIT ...]
  SEEDS is a list such as 1,2,3 (default 1,2,3). A unit given as NAME=CYCLES runs for that many sample
  cycles instead of LOCKSTEP_CYCLES. Without units, every file that differs between the two
  folders is taken as a unit. With --mutant, PATCH is applied to a copy of CHANGED_RTL and every unit that it
  touches must stop on a mismatch.
  LOCKSTEP_CYCLES (200000) sets the sample cycles of each run, LOCKSTEP_MIN_OPENS (100) the fewest cycles that
  every new gate must spend open and closed over all seeds, LOCKSTEP_TIMEOUT (900) the seconds of each run,
  LOCKSTEP_JOBS (3, at most 4) the runs side by side."

mutant=""
if [ "${1:-}" = "--mutant" ]; then
  mutant=$(realpath -e "${2:-}") || { echo "$usage"; exit 1; }
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
reference=$(realpath -e "$1") || exit 1
changed=$(realpath -e "$2") || exit 1
mkdir -p "$3"
out=$(realpath "$3")
shift 3
seeds="1,2,3"
if [ $# -gt 0 ] && [[ "$1" =~ ^[0-9][0-9,]*$ ]]; then
  seeds=$1
  shift
fi
units=("$@")
cycles=${LOCKSTEP_CYCLES:-200000}
min_opens=${LOCKSTEP_MIN_OPENS:-100}
time_limit=${LOCKSTEP_TIMEOUT:-900}
jobs=${LOCKSTEP_JOBS:-3}
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
cd "$(dirname "$0")/.."

for command in poppy python3 patch; do
  command -v "$command" > /dev/null || { echo "lockstep: FAIL ($command is not installed)"; exit 1; }
done

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(tb/models/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")
model_options=()
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "lockstep: FAIL (missing model $model)"
    exit 1
  fi
  model_options+=(--model "$model")
done

# Apply the mutant to a copy of the changed RTL, and take the units it touches
if [ -n "$mutant" ]; then
  rm -rf "$out/mutant_source"
  mkdir -p "$out/mutant_source"
  cp -r "$changed" "$out/mutant_source/rtl"
  if ! patch -s -d "$out/mutant_source" -p1 < "$mutant"; then
    echo "lockstep: FAIL (mutant $mutant does not apply to $changed)"
    exit 1
  fi
  changed=$out/mutant_source/rtl
  if [ ${#units[@]} -eq 0 ]; then
    mapfile -t units < <(grep -E '^\+\+\+ ' "$mutant" | sed -E 's|^\+\+\+ [^/]*/rtl/([A-Za-z0-9_]+)\.s?v.*|\1|' | sort -u)
  fi
fi

# Take every file that differs as a unit; a new file is covered through the unit that instantiates it
if [ ${#units[@]} -eq 0 ]; then
  for path in "$changed"/*.sv; do
    file=$(basename "$path")
    if [ ! -f "$reference/$file" ]; then
      echo "lockstep: $file is new in $changed"
    elif ! cmp -s "$path" "$reference/$file"; then
      units+=("${file%.sv}")
    fi
  done
  for path in "$reference"/*.sv; do
    if [ ! -f "$changed/$(basename "$path")" ]; then
      echo "lockstep: FAIL ($(basename "$path") is missing from $changed)"
      exit 1
    fi
  done
fi
if [ ${#units[@]} -eq 0 ]; then
  echo "lockstep: FAIL (no units to run)"
  exit 1
fi
echo "lockstep: ${units[*]} on seeds $seeds, $cycles cycles unless a unit says otherwise"

# Generate and run one unit on every seed, and check its gates' counts
run_unit() {
  local unit=${1%%=*}
  local cycles=$cycles
  if [[ "$1" == *=* ]]; then
    cycles=${1#*=}
  fi
  local folder="$out/$unit"
  local caught=0
  local failed=0
  local seed log status

  rm -rf "$folder"
  if ! python3 verification/lockstep/make_lockstep.py "$unit" "$reference" "$changed" "$folder" \
      "${model_options[@]}" --cycles "$cycles" > "$out/$unit.generate.log" 2>&1; then
    cat "$out/$unit.generate.log"
    summary+=("$unit FAIL (no bench)")
    return 1
  fi

  # Run the seeds side by side, one simulator thread each
  local running=0
  for seed in ${seeds//,/ }; do
    echo "lockstep: $unit seed $seed"
    (
      timeout "$time_limit" poppy sim -f "$folder/files.f" --top "lockstep_$unit" --seed "$seed" +seed="$seed" \
        --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 > "$folder/seed_$seed.log" 2>&1
      echo $? > "$folder/seed_$seed.status"
    ) &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
  wait

  for seed in ${seeds//,/ }; do
    log="$folder/seed_$seed.log"
    if grep -q 'LOCKSTEP MISMATCH' "$log"; then
      caught=$((caught + 1))
      grep -m1 'LOCKSTEP MISMATCH' "$log" | sed "s/^.*LOCKSTEP/    seed $seed: LOCKSTEP/"
    elif [ "$(cat "$folder/seed_$seed.status")" != 0 ] || ! grep -q "^LOCKSTEP PASS $unit $cycles\$" "$log"; then
      failed=1
      echo "lockstep: $unit seed $seed did not finish (exit $(cat "$folder/seed_$seed.status")), last lines:"
      tail -5 "$log" | sed 's/^/    /'
    fi
  done

  if [ -n "$mutant" ]; then
    if [ $failed -eq 0 ] && [ $caught -gt 0 ]; then
      summary+=("$unit MUTANT CAUGHT on $caught of $(echo "${seeds//,/ }" | wc -w) seeds ($seeds)")
      return 0
    fi
    summary+=("$unit MUTANT MISSED (caught on $caught seeds, runs failed: $failed)")
    return 1
  fi
  if [ $caught -ne 0 ]; then
    summary+=("$unit FAIL (mismatch on $caught seeds)")
    return 1
  fi
  if [ $failed -ne 0 ]; then
    summary+=("$unit FAIL (a run did not finish)")
    return 1
  fi

  # Sum each gate over the seeds; a gate that 2.3 already has is reported but not held to the minimum
  local gates
  cat "$folder"/seed_*.log | awk -v least="$min_opens" '
    $1 == "LOCKSTEP" && $2 == "GATE" {
      path = $3
      sub(/^[^.]*\./, "", path)
      sub(/\.gate_counter$/, "", path)
      side = path
      sub(/\..*$/, "", side)
      if (index(path, ".")) sub(/^[^.]*\./, "", path)
      else path = "(unit)"
      opens[side, path] += $5
      edges[side, path] += $7
      if (side == "changed") names[path] = 1
    }
    END {
      low = 0
      for (path in names) {
        kind = (("reference", path) in opens) ? "kept" : "new"
        closed = edges["changed", path] - opens["changed", path]
        printf "%s %s open %d of %d cycles (%.1f%%)\n", kind, path, opens["changed", path], edges["changed", path],
          100 * opens["changed", path] / edges["changed", path]
        if (kind == "new" && (opens["changed", path] < least || closed < least)) low = 1
      }
      exit low
    }' > "$folder/gates.txt"
  status=${PIPESTATUS[1]}
  gates=$(sort "$folder/gates.txt")
  if [ -n "$gates" ]; then
    echo "$gates" | sed 's/^/    /'
  fi
  if [ $status -ne 0 ]; then
    summary+=("$unit FAIL (a new gate spent fewer than $min_opens cycles open or closed)")
    return 1
  fi
  summary+=("$unit PASS seeds $seeds, $cycles cycles each, $(echo "$gates" | grep -c '^new') new gates")
  return 0
}

summary=()
result=0
for unit in "${units[@]}"; do
  run_unit "$unit" || result=1
done

for line in "${summary[@]}"; do
  echo "lockstep: $line"
done
if [ $result -ne 0 ]; then
  echo "lockstep: FAIL"
  exit 1
fi
echo "lockstep: PASS"
