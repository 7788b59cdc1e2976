#!/usr/bin/env bash
# Property checks of the ring crossing and the register file's response
set -u

usage="usage: verification/run_proofs.sh OUT [RTL_DIR]"
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "$usage"
  exit 1
fi

mkdir -p "$1"
out=$(realpath "$1")
rtl=""
if [ $# -eq 2 ]; then
  if [ ! -d "$2" ]; then
    echo "run_proofs: FAIL ($2 is not a folder)"
    exit 1
  fi
  rtl=$(realpath "$2")
fi
cd "$(dirname "$0")/.."
if [ -z "$rtl" ]; then
  rtl=$(realpath rtl)
fi
limit=${PROOF_LIMIT:-1200}
jobs=${PROOF_JOBS:-4}

for command in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  if ! command -v "$command" > /dev/null; then
    echo "run_proofs: FAIL ($command is not installed)"
    exit 1
  fi
done

# Tasks and the verdict each must reach. The direct reset with no hold and the slow executors are bad inputs,
# which must end in a counterexample. Executor bounds of 10 and 12 cycles mark the margin without packet
# spacing, and 40 and 63 with it. The response tasks run on the register file without the response patch, where a
# bounded search of 200 steps must find a counterexample, and with it, where they must prove.
expected=(
  "response_refused_released FAIL"
  "response_refused_mended PASS"
  "response_held_released FAIL"
  "response_held_mended PASS"
  "miter_busy_stuck_0 PASS"
  "miter_busy_set_0 PASS"
  "miter_busy_stuck_0_any_reset PASS"
  "miter_busy_stuck_0_direct_held PASS"
  "miter_busy_stuck_0_direct_reset FAIL"
  "overlap_busy_stuck_0 PASS"
  "overlap_busy_set_0 PASS"
  "overlap_busy_stuck_0_any_reset PASS"
  "overlap_busy_stuck_0_direct_held PASS"
  "overlap_busy_stuck_0_direct_reset FAIL"
  "overlap_busy_stuck_0_slow_executor FAIL"
  "overlap_busy_stuck_0_executor_10 PASS"
  "overlap_busy_stuck_0_executor_12 FAIL"
  "overlap_busy_stuck_0_packets PASS"
  "overlap_busy_stuck_0_packets_slow FAIL"
)

# The crossing of 1.0 is proved by default. Releases 1.1 and 2.0 take it unchanged, which holds while no patch
# touches it. A folder that is given is proved as it stands, so the release patches are not read for it.
sources="sfb_ring_crossing.sv sfb_sync.sv sfb_reset_sync.sv"
echo "run_proofs: crossing of $rtl"
for file in $sources; do
  if [ ! -f "$rtl/$file" ]; then
    echo "run_proofs: FAIL (missing $rtl/$file)"
    exit 1
  fi
done
if [ "$rtl" = "$(realpath rtl)" ]; then
  for patch in eco/saturated/rtl.patch derivative/four_taps/rtl.patch; do
    if [ ! -f "$patch" ]; then
      echo "run_proofs: FAIL (missing $patch)"
      exit 1
    fi
    for file in $sources; do
      if grep -q "^+++ b/rtl/$file" "$patch"; then
        echo "run_proofs: FAIL ($patch changes $file, so the proof does not cover that release)"
        exit 1
      fi
    done
  done
  echo "run_proofs: the release patches leave $sources unchanged"
fi

# Copy the sources and make each mutant from a scratch copy of the crossing. A crossing with a scan_en port is
# renamed and placed behind a wrapper that holds scan_en low, and its clock gate and the kit cell's model go in the
# same file, so that the tasks read the same files for every release.
rm -rf "$out/src" "$out/scratch"
mkdir -p "$out/src" "$out/scratch/rtl"
for file in sfb_sync.sv sfb_reset_sync.sv; do
  cp "$rtl/$file" "$out/src/"
done
cp verification/sync_uncertain.sv verification/crossing_busy_miter.sv "$out/src/"
cp verification/crossing_busy.sby "$out/"

scan_port=0
if grep -qw scan_en "$rtl/sfb_ring_crossing.sv"; then
  scan_port=1
  echo "run_proofs: the crossing has scan_en, which the proofs hold low"
fi

gate_files=""
if grep -qw sfb_clock_gate "$rtl/sfb_ring_crossing.sv"; then
  cell_model=tb/models/sg13g2_slgcp_1.sv
  if [ -f "$rtl/../tb/models/sg13g2_slgcp_1.sv" ]; then
    cell_model=$rtl/../tb/models/sg13g2_slgcp_1.sv
  fi
  gate_files="$rtl/sfb_clock_gate.sv $cell_model"
  for file in $gate_files; do
    if [ ! -f "$file" ]; then
      echo "run_proofs: FAIL (the crossing has a clock gate, and $file is missing)"
      exit 1
    fi
  done
  echo "run_proofs: the crossing has a clock gate, read with $(realpath $gate_files | tr '\n' ' ')"
fi

# Write one crossing file, renamed to the given name and wrapped when it has scan_en
write_crossing() {
  local source=$1
  local name=$2
  if [ $scan_port -eq 1 ]; then
    sed "s/^module sfb_ring_crossing (/module ${name}_scan (/" "$source"
    sed "s/^module sfb_ring_crossing (/module $name (/; s/^  sfb_ring_crossing_scan u_crossing/  ${name}_scan u_crossing/" \
      verification/crossing_scan_off.sv
  else
    sed "s/^module sfb_ring_crossing (/module $name (/" "$source"
  fi
}

if [ $scan_port -eq 0 ] && [ -z "$gate_files" ]; then
  cp "$rtl/sfb_ring_crossing.sv" "$out/src/"
else
  {
    if [ -n "$gate_files" ]; then
      cat $gate_files
    fi
    write_crossing "$rtl/sfb_ring_crossing.sv" sfb_ring_crossing
  } > "$out/src/sfb_ring_crossing.sv"
fi

# Sources of the response tasks. The crossing is read as it stands, and the register file with scan_en renamed
# and placed behind a wrapper that holds it low. The clock gate and the kit cell's model go first in the register
# file's copy where either unit has a gate.
cell_model=tb/models/sg13g2_slgcp_1.sv
if [ -f "$rtl/../tb/models/sg13g2_slgcp_1.sv" ]; then
  cell_model=$rtl/../tb/models/sg13g2_slgcp_1.sv
fi

write_response() {
  local source=$1
  local target=$2
  mkdir -p "$target"
  for file in sfb_reset_sync.sv sfb_ring_crossing.sv sfb_registers.sv; do
    if [ ! -f "$source/$file" ]; then
      echo "run_proofs: FAIL (missing $source/$file)"
      return 1
    fi
  done
  cp "$source/sfb_reset_sync.sv" "$source/sfb_ring_crossing.sv" "$target/"
  : > "$target/sfb_registers.sv"
  if grep -qw sfb_clock_gate "$source/sfb_ring_crossing.sv" "$source/sfb_registers.sv"; then
    for file in "$source/sfb_clock_gate.sv" "$cell_model"; do
      if [ ! -f "$file" ]; then
        echo "run_proofs: FAIL (a unit has a clock gate, and $file is missing)"
        return 1
      fi
    done
    cat "$source/sfb_clock_gate.sv" "$cell_model" >> "$target/sfb_registers.sv"
  fi
  if grep -qw scan_en "$source/sfb_registers.sv"; then
    sed "s/^module sfb_registers\b/module sfb_registers_scan/" "$source/sfb_registers.sv" >> "$target/sfb_registers.sv"
    if ! grep -q "^module sfb_registers_scan" "$target/sfb_registers.sv"; then
      echo "run_proofs: FAIL (the register file in $source was not renamed for its wrapper)"
      return 1
    fi
    cat verification/response_scan_off.sv >> "$target/sfb_registers.sv"
  else
    cat "$source/sfb_registers.sv" >> "$target/sfb_registers.sv"
  fi
}

# Copies of the folder with and without the response patch, with exact context at any offset. A folder that
# carries the patch already, as a release's ECO build gives, has it taken out of the released copy. The release
# patches change the register file, so the response tasks cover only the folder that is given.
response_patch=eco/response_reset/rtl.patch
if [ ! -f "$response_patch" ]; then
  echo "run_proofs: FAIL (missing $response_patch)"
  exit 1
fi
rm -rf "$out/scratch/mended" "$out/scratch/released"
mkdir -p "$out/scratch/mended" "$out/scratch/released"
cp -r "$rtl" "$out/scratch/mended/rtl"
cp -r "$rtl" "$out/scratch/released/rtl"
chmod -R u+w "$out/scratch/mended" "$out/scratch/released"
if patch -p1 -s -R --dry-run -F 0 -d "$out/scratch/released" < "$response_patch" > /dev/null 2>&1; then
  if ! patch -p1 -s -R -F 0 --no-backup-if-mismatch -d "$out/scratch/released" < "$response_patch"; then
    echo "run_proofs: FAIL ($response_patch cannot be taken out of $rtl)"
    exit 1
  fi
  echo "run_proofs: $rtl carries $response_patch, taken out of the released copy"
elif ! patch -p1 -s -N -F 0 -r - --no-backup-if-mismatch -d "$out/scratch/mended" < "$response_patch"; then
  echo "run_proofs: FAIL ($response_patch does not apply to $rtl)"
  exit 1
fi
if cmp -s "$out/scratch/released/rtl/sfb_registers.sv" "$out/scratch/mended/rtl/sfb_registers.sv"; then
  echo "run_proofs: FAIL ($response_patch leaves the register file unchanged)"
  exit 1
fi
echo "run_proofs: response tasks on the register file without and with $response_patch"

rm -rf "$out/response"
write_response "$out/scratch/released/rtl" "$out/response/released" || exit 1
write_response "$out/scratch/mended/rtl" "$out/response/mended" || exit 1
cp verification/crossing_response.sv "$out/src/"
cp verification/crossing_response.sby "$out/"

# Apply each mutant with exact context, at any offset, and refuse one that changes nothing
for mutant in busy_stuck_0 busy_set_0; do
  cp "$rtl/sfb_ring_crossing.sv" "$out/scratch/rtl/"
  if ! patch -p1 -s -F 0 --no-backup-if-mismatch -d "$out/scratch" < "verification/mutants/$mutant.patch"; then
    echo "run_proofs: FAIL (mutant $mutant does not apply)"
    exit 1
  fi
  if cmp -s "$rtl/sfb_ring_crossing.sv" "$out/scratch/rtl/sfb_ring_crossing.sv"; then
    echo "run_proofs: FAIL (mutant $mutant leaves the crossing unchanged)"
    exit 1
  fi
  write_crossing "$out/scratch/rtl/sfb_ring_crossing.sv" sfb_ring_crossing_mutant > "$out/src/crossing_$mutant.sv"
done

# Run one task in its own folder, bounded in time
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  local file=crossing_busy.sby
  case $task in
    response_*) file=crossing_response.sby ;;
  esac
  rm -rf "$out/run_$task"
  (cd "$out" && timeout "$limit" sby -f -d "run_$task" "$file" "$task" > "$task.log" 2>&1)
  echo $(( $(date +%s) - start )) > "$out/$task.seconds"
}

echo "run_proofs: ${#expected[@]} tasks, at most $jobs at a time, $limit s each"
for entry in "${expected[@]}"; do
  task=${entry% *}
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "run_proofs: start $task"
  run_task "$task" &
done
wait

# Judge each task by its status file. A missing status is a time-out or a crash, and counts as undecided.
failed=0
echo "crossing and response of $rtl" | tee "$out/summary.txt"
printf '%-36s %-9s %-9s %8s\n' task expected verdict seconds | tee -a "$out/summary.txt"
for entry in "${expected[@]}"; do
  task=${entry% *}
  want=${entry#* }
  verdict=UNDECIDED
  if [ -f "$out/run_$task/status" ]; then
    verdict=$(cut -d' ' -f1 "$out/run_$task/status")
  fi
  seconds=$(cat "$out/$task.seconds" 2> /dev/null || echo 0)
  if [ "$verdict" = FAIL ] && ! ls "$out/run_$task"/engine_*/trace.vcd > /dev/null 2>&1; then
    verdict=FAIL_NO_TRACE
  fi
  printf '%-36s %-9s %-9s %8s\n' "$task" "$want" "$verdict" "$seconds" | tee -a "$out/summary.txt"
  if [ "$verdict" != "$want" ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "run_proofs: FAIL (a task did not reach its expected verdict, see $out/summary.txt)"
  exit 1
fi
echo "run_proofs: PASS"
