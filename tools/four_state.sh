#!/usr/bin/env bash
# Four-state run of the testbench
set -u
cd "$(dirname "$0")/.."

# Arguments: output folder, the RTL folder (default rtl) and the clk period in ns (default 7.2727). The bench and
# its cases come from the folder that holds the RTL folder, so that a patched or derived copy of the sources runs
# with its own cases.
out=${1:-build/four_state}
rtl_dir=${2:-rtl}
period_ns=${3:-7.2727}
source_dir=$(dirname "$rtl_dir")
mkdir -p "$out"
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# List the bench, the cell and SRAM models, then the design
{
  echo "$source_dir/tb/gannet_sfb_tb.sv"
  echo tb/models/sg13g2_slgcp_1.sv
  for file in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v; do
    echo "$sram/$file"
  done
  python3 -c 'import json, sys; [print(f.replace("rtl/", sys.argv[1] + "/", 1)) for f in json.load(open("design.json"))["files"]]' "$rtl_dir"
} > "$out/files.f"

# Run the workload from unknown register values; the testbench fails on an X at a control output after reset
echo "four_state: poppy on the workload case at $period_ns ns, registers start unknown"
poppy sim -f "$out/files.f" -nospecify --top gannet_sfb_tb --seed 1 +case=workload +cases="$source_dir/tests/cases" \
  +period_ns="$period_ns" > "$out/workload.log" 2>&1
status=$?
last=$(grep -v '^- ' "$out/workload.log" | grep -v '^\s*$' | tail -1)
grep -E '^FIGURE|unknown|BENCH' "$out/workload.log" | head -20
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/workload.log"; then
  echo "four_state: FAIL (exit $status, last line: $last)"
  exit 1
fi
echo "four_state: PASS"
