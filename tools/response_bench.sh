#!/usr/bin/env bash
# Top-level bench with the SRAM models in Poppy
set -u

usage="usage: [BENCH_TIMEOUT=S] tools/response_bench.sh TOP BENCH DESIGN_FILES.f LOG [+PLUSARG ...]"
if [ $# -lt 4 ]; then
  echo "$usage"
  exit 1
fi

# Resolve the arguments before moving to the repository root
top=$1
bench=$(realpath -m "$2")
design_list=$(realpath -m "$3")
mkdir -p "$(dirname "$4")"
log=$(realpath -m "$4")
shift 4
limit=${BENCH_TIMEOUT:-600}
cd "$(dirname "$0")/.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# List the bench, the cell and SRAM models, then the design
files=${log%.log}.f
{
  echo "$bench"
  echo "$PWD/tb/models/sg13g2_slgcp_1.sv"
  for file in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v; do
    echo "$sram/$file"
  done
  cat "$design_list"
} > "$files"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "response_bench: missing $file" | tee "$log"
    exit 1
  fi
done < "$files"

# Compile and run in one thread; the exit status is the simulator's, or 124 on the time limit
timeout "$limit" poppy sim -f "$files" -nospecify --top "$top" --seed 1 --threads 1 --build-threads 1 "$@" > "$log" 2>&1
