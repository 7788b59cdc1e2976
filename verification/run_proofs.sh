#!/usr/bin/env bash
# Property checks of the ring crossing
set -u

usage="usage: verification/run_proofs.sh OUT"
if [ $# -lt 1 ]; then
  echo "$usage"
  exit 1
fi

mkdir -p "$1"
out=$(realpath "$1")
cd "$(dirname "$0")/.."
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
# spacing, and 40 and 63 with it.
expected=(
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

# The crossing of 1.0 is proved. Releases 1.1 and 2.0 take it unchanged, which holds while no patch touches it.
sources="sfb_ring_crossing.sv sfb_sync.sv sfb_reset_sync.sv"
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

# Copy the sources and make each mutant from a scratch copy of the crossing
rm -rf "$out/src" "$out/scratch"
mkdir -p "$out/src" "$out/scratch/rtl"
for file in $sources; do
  cp "rtl/$file" "$out/src/"
done
cp verification/sync_uncertain.sv verification/crossing_busy_miter.sv "$out/src/"
cp verification/crossing_busy.sby "$out/"
for mutant in busy_stuck_0 busy_set_0; do
  cp rtl/sfb_ring_crossing.sv "$out/scratch/rtl/"
  if ! patch -p1 -s --no-backup-if-mismatch -d "$out/scratch" < "verification/mutants/$mutant.patch"; then
    echo "run_proofs: FAIL (mutant $mutant does not apply)"
    exit 1
  fi
  sed 's/^module sfb_ring_crossing (/module sfb_ring_crossing_mutant (/' "$out/scratch/rtl/sfb_ring_crossing.sv" \
    > "$out/src/crossing_$mutant.sv"
done

# Run one task in its own folder, bounded in time
run_task() {
  local task=$1
  local start
  start=$(date +%s)
  rm -rf "$out/run_$task"
  (cd "$out" && timeout "$limit" sby -f -d "run_$task" crossing_busy.sby "$task" > "$task.log" 2>&1)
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
printf '%-36s %-9s %-9s %8s\n' task expected verdict seconds | tee "$out/summary.txt"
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
