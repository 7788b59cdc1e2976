#!/bin/bash
# Equivalence of a netlist against the RTL
set -euo pipefail
netlist=$1

# The checker refuses paths through symbolic links and inputs in its own folder: work in the real folder, on
# copies one level down
work=$(realpath -m "$2")
scan=${3:-}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL
remove=()
if [ "$scan" = scan ]; then remove=(--remove-port scan_out); fi
echo "eqcheck: reference of $DESIGN at TAPS=$TAPS"
$GATESYN ref --top "$DESIGN" -G "TAPS=$TAPS" --ignore-assertions "${remove[@]}" \
    --lib "$SLOW_LIB" $(for lib in $MACRO_SLOW_LIBS; do echo --lib "$lib"; done) \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES 2> "$work/reference.log"

# The netlist, without the scan outputs where the reference lacks them; the scan enable and test mode are held low
if [ "$scan" = scan ]; then
    python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
else
    cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# Unknowns in the reference may take any value only where the findings say the RTL leaves them open
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then golden_x=dont_care; fi

# Job
constants="{}"
if [ "$scan" = scan ]; then constants="{scan_en: 0, test_mode: 0}"; fi
libs=$(for lib in $SLOW_LIB $MACRO_SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: $constants
hints: ['in/stages']
budget_wall_s: ${EQCHECK_WALL:-1800}
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
YAML

# Run
cd "$work"
echo "eqcheck: $netlist against the RTL in $work"
set +e
$EQCHECK --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 5 run.log
cd "$root"
exit $status
