#!/usr/bin/env bash
# Top-level bench with clk off its design period
set -u

usage="usage: verification/clock_period.sh OUT DESIGN_JSON CLK_NS..."
if [ $# -lt 3 ]; then
  echo "$usage"
  exit 1
fi
mkdir -p "$1"
out=$(realpath "$1")
design=$2
shift 2
cd "$(dirname "$0")/.."

# Build the bench of the design's sources under the ring-period wrapper, whose ring clock stays at 50 ns
for file in "$design" verification/ring_period_top.sv; do
  if [ ! -f "$file" ]; then
    echo "clock_period: FAIL ($file is missing)"
    exit 1
  fi
done
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["bench"]["files"] + d["files"]))' "$design")
echo "clock_period: building the bench of $design"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module ring_period_top \
    -Mdir "$out/obj" -o bench -j 4 verification/ring_period_top.sv tb/models/sg13g2_slgcp_1.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "clock_period: FAIL (the bench does not build)"
  exit 1
fi

# Run every bench run of the design at each clk period, in place of the one that its plusargs give
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
failed=0
for period in "$@"; do
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/ +cases=[^ ]*//; s/ +period_ns=[^ ]*//; s/+//g; s/ /,/g')
    arguments="$(echo "$plusargs" | sed 's/ +period_ns=[^ ]*//') +period_ns=$period"
    log="$out/${period}_$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" $arguments > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)

    # The bench itself prints the period that its clk runs at
    expected=$(printf 'clk period %.4f ns' "$period")
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log" || ! grep -q "$expected" "$log"; then
      verdict=$(grep -m 1 '^BENCH' "$log" || echo "$last")
      echo "clock_period: FAIL $name at clk $period ns ($verdict)"
      failed=1
    else
      echo "clock_period: PASS $name at clk $period ns"
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "clock_period: FAIL"
  exit 1
fi
echo "clock_period: PASS"
