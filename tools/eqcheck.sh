#!/usr/bin/env bash
# Proves the placed netlist equal to the RTL with eqcheck; make exports the settings
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
build=$(realpath "$BUILD")
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs
gatesyn ref --top "$DESIGN_TOP" -G Q="$Q" --threads "$THREADS" \
    --lib "$CELL_SLOW_LIB" --lib "$SRAM_SLOW_LIB" \
    --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $RTL_FILES
echo "reference findings:"
grep -v -E '^(wire|memory|module|file|box)\b' "$work/in/ref.findings" || echo "  none beyond names"

# Netlist copy with scan_out turned into an inner wire
python3 - "$build/place.v" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("scan_out is not an output of the netlist")
open(sys.argv[2], "w").write(head + ");" + rest)
EOF

cp -r "$SYNTH_STAGES" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$CELL_SLOW_LIB', '$SRAM_SLOW_LIB']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cat run.log
if [ $status -ne 0 ]; then
    echo "eqcheck ended with $status, which is no pass"
    exit 1
fi
touch passed
grep -h Verdict eqcheck.log | tail -1
