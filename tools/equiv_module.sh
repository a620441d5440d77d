#!/bin/bash
# Equivalence of one module against its reference RTL, both taken from a reset of one tick, with registers free:
#   tools/equiv_module.sh TOP FOLDER REFERENCE_FILES... -- CANDIDATE_FILES...
# The candidate is synthesized as the flow does (registers kept by name and polarity), the reference is written
# from its RTL, and eqcheck runs in the real folder with its inputs one folder below. Only exit 0 passes.
# EQUIV_RESET (default rst_n) names the reset input, and EQUIV_JOB holds further lines of the job, if any (such as
# held inputs).
set -euo pipefail

top=$1
folder=$2
shift 2
reference=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do reference+=("$1"); shift; done
[ $# -gt 0 ] || { echo "equiv_module: no -- before the candidate's files" >&2; exit 4; }
shift
candidate=("$@")
[ ${#reference[@]} -gt 0 ] && [ ${#candidate[@]} -gt 0 ] || { echo "equiv_module: reference or candidate has no files" >&2; exit 4; }

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
library=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
threads=${NUM_CORES:-4}
reset=${EQUIV_RESET:-rst_n}

for file in "${reference[@]}" "${candidate[@]}"; do test -f "$file" || { echo "equiv_module: no file $file" >&2; exit 4; }; done
reference=($(realpath "${reference[@]}"))
candidate=($(realpath "${candidate[@]}"))
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# reference from the RTL as written
gatesyn ref --top "$top" --lib "$library" --findings "$folder/ref_findings.txt" -o "$folder/in/ref.v" "${reference[@]}" \
  > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 4; }

# candidate by the flow's rules, with the inner stages as hints
gatesyn -e "
  set_thread_count $threads
  read_liberty -dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold} $library
  read_lef -tech $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  set_flatten_separator /
  read_rtl -top $top ${candidate[*]}
  set_register_policy keep
  set_keep_registers
  set_design_rules -same_polarity
  synthesize -period 8000 -stages $folder/in/stages
  write_netlist $folder/in/net.v
  report_results
" > "$folder/synth.log" 2>&1 || { tail -20 "$folder/synth.log"; exit 4; }

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$library']
mode: reset
reset: {$reset: 0}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
if [ -n "${EQUIV_JOB:-}" ]; then printf '%s\n' "$EQUIV_JOB" >> "$folder/job.yaml"; fi

cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log | tail -1
exit $status
