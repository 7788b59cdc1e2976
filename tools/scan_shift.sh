#!/usr/bin/env bash
# Scan shift run on a stitched netlist
set -u
cd "$(dirname "$0")/.."

# Arguments: netlist, chain list from the scan stitch stage, output folder
netlist=$1
chains=$2
out=${3:-build/scan_shift}
mkdir -p "$out"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

# Read each chain's length
lengths=()
for chain in 0 1 2 3 4 5 6 7 8; do
  length=$(awk -v c="$chain" '$1 == "scan:" && $2 == "chain" && $3 == c { print $6 }' "$chains")
  if [ -z "$length" ]; then
    echo "scan_shift: FAIL, chain $chain is not in $chains"
    exit 1
  fi
  lengths+=("+length$chain=$length")
done

# Shift through every chain with the kit's cell models
echo "scan_shift: poppy on $netlist"
poppy sim -nospecify --top scan_shift_tb tb/scan_shift_tb.sv "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "${lengths[@]}" > "$out/scan_shift.log" 2>&1
status=$?
grep -E '^\[scan\]|^SCAN' "$out/scan_shift.log" | tail -14
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/scan_shift.log"; then
  tail -5 "$out/scan_shift.log"
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
