#!/bin/bash
# Equivalence of a layout netlist with the RTL: eqcheck against gatesyn's reference
# Usage: tools/equiv.sh NETLIST FOLDER (TOP, RTL_FILES, SLOW_LIBS, CACHE_LINES
# and BUILD come from the Makefile)
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$TOP" "${libs[@]}" -G "CACHE_LINES=$CACHE_LINES" \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# The netlist without scan outputs and tap cells
perl -0pe 's/,\s*scan_out\b//; s/^\s*output\s+\[\d+:0\]\s+scan_out;/ wire [7:0] scan_out;/m; s/^\s*TAPCELL_\S+\s+\S+\s*\(\);\n//mg' \
  "$netlist" > "$work/in/net.v"
cp -r "$(realpath "$BUILD/synth_hints")" "$work/in/hints"

# Scan is held off; with two clocks the glitch and crossing rule is off
liberty=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/hints']
report_json: 'report.json'
budget_wall_s: 3600
threads: ${THREADS:-8}
EOF

cd "$work"
eqcheck --config job.yaml
