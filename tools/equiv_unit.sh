#!/bin/bash
# Equivalence of one changed module with its reference: gatesyn synthesizes the new sources, writes the reference
# from the old sources, and eqcheck compares them register by register from the first cycle (EQUIV_MODE=strict,
# the default), or from a few cycles on with registers free to move (EQUIV_MODE=settled).
#
#   tools/equiv_unit.sh TOP OLD_RTL NEW_RTL WORK "CLOCKS" [FILE..] [-G NAME=VALUE..]
#
# OLD_RTL and NEW_RTL are rtl/ folders; the files are taken from both (artvin_pkg.sv and TOP.sv by default), and
# -G sets a parameter of TOP in both. WORK is emptied. Exit 0 only when eqcheck proves the two equal.
set -e -o pipefail

top=$1; old=$2; new=$3; work=$4; clocks=$5
shift 5
files=()
params=()
while [ $# -gt 0 ]; do
  if [ "$1" = -G ]; then params+=(-G "$2"); shift 2; else files+=("$1"); shift; fi
done
[ ${#files[@]} -gt 0 ] || files=(artvin_pkg.sv "$top.sv")

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${NUM_CORES:-4}
mode=${EQUIV_MODE:-strict}
case $mode in
  strict) registers=paired ;;
  settled) registers=free ;;
  *) echo "FAIL equivalence of $top: no mode $mode"; exit 1 ;;
esac

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

gatesyn --top "$top" "${params[@]}" --lib "$lib" --lef "$platform/lef/sg13g2_tech.lef" --threads "$threads" \
  --same-polarity --registers keep --stages "$work/in/st" -o "$work/in/net.v" "${files[@]/#/$new/}" > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; echo "FAIL equivalence of $top: no netlist"; exit 1; }
gatesyn ref --top "$top" "${params[@]}" --lib "$lib" --findings "$work/ref_findings.txt" -o "$work/in/ref.v" \
  "${files[@]/#/$old/}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "FAIL equivalence of $top: no reference"; exit 1; }

clock_list=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: $mode
registers: $registers
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
hints: ['in/st']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# eqcheck refuses a path through a link and inputs in its working folder
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
if [ $status -ne 0 ]; then
  echo "FAIL equivalence of $top: eqcheck exit $status"
  exit 1
fi
echo "PASS equivalence of $top ($mode)"
