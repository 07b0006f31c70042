#!/usr/bin/env bash
# Proves the placed netlist equal to the RTL in two jobs: the RTL against the synthesized netlist,
# guided by the synthesis stages and hints, and the synthesized netlist against the placed one with
# scan_en held low. Registers are matched freely in both, since the lockup latches have no partner. The checker refuses paths through symbolic links and
# inputs in its own folder, so each job runs in the real build folder with its inputs one level below.
set -euo pipefail

work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/rtl/golden" "$work/rtl/candidate" "$work/layout/golden" "$work/layout/candidate"

includes=()
for dir in $RTL_INCLUDES; do
    includes+=(-I "$dir")
done
libraries=()
for lib in $LIB_SLOW $MACRO_LIBS; do
    libraries+=(--lib "$lib")
done
liberty=$(printf "'%s', " $LIB_SLOW $MACRO_LIBS)
liberty="[${liberty%, }]"

# job 1: RTL against the synthesized netlist
gatesyn ref --threads "$THREADS" --top "$DESIGN_TOP" "${libraries[@]}" "${includes[@]}" \
    --findings "$work/rtl/golden/findings.txt" \
    -o "$work/rtl/golden/reference.v" $RTL_FILES > "$work/rtl/reference.log" 2>&1
cp "$NETLIST" "$work/rtl/candidate/synthesized.v"
cp -r "$SYNTH_DIR/hints" "$work/rtl/golden/hints"

# an x of the reference may take any value only where the reader reports one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/rtl/golden/findings.txt"; then
    golden_x=dont_care
fi

cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['golden/reference.v', 'golden/reference.v.boxes']
  - ['candidate/synthesized.v', 'golden/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $liberty
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_ring']
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 4
settle_on: each_clock
control_rule: off
hints: ['golden/hints']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
EOF

# job 2: synthesized against placed netlist, both without the scan outputs that only the layout drives
strip_scan_outputs() {
    python3 - "$1" "$2" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput\s*\[7:0\]\s*scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
text = re.sub(r"(module\s+\w+\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
EOF
}
strip_scan_outputs "$NETLIST" "$work/layout/golden/synthesized.v"
strip_scan_outputs "$PLACED_NETLIST" "$work/layout/candidate/placed.v"

cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['golden/synthesized.v']
  - ['candidate/placed.v']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $liberty
mode: replace
clock: ['clk_core', 'clk_ring']
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 4
settle_on: each_clock
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
threads: $THREADS
budget_wall_s: 1200
report_json: 'report.json'
EOF

status=0
for job in rtl layout; do
    result=0
    (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
    grep -E "Verdict" "$work/$job/run.log" | tail -1 || tail -3 "$work/$job/run.log"
    echo "equivalence job $job: exit $result (only 0 is a pass)"
    [ "$result" -eq 0 ] || status=$result
done
exit $status
