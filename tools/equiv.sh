#!/usr/bin/env bash
set -euo pipefail

out_dir=$1
netlist=$2
stages=$3
shift 3
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
root=$(pwd -P)
scripts=$(cd "$(dirname "$0")/../scripts" && pwd -P)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}

# INPUTS
# eqcheck refuses inputs in its working folder and paths through a symbolic link, so the
# inputs go one folder below a working folder whose path is resolved first.
mkdir -p "$out_dir/inputs"
work=$(cd "$out_dir" && pwd -P)
rm -rf "$work/inputs"/* "$work/report.json" "$work/equiv.log"
rtl=()
for file in "$@"; do
  rtl+=("$(absolute "$file")")
done

libs=()
for vt in R L SL; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib")

# REFERENCE
# The RTL ties the scan outputs low and the layout drives them from the chains, so neither
# side compares them. Shift mode is left to the scan simulation.
gatesyn ref --top lca $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --threads "$threads" --findings "$work/inputs/ref_findings.txt" -o "$work/inputs/ref.v" "${rtl[@]}" \
  > "$work/ref.log" 2>&1
python3 "$scripts/drop_outputs.py" "$(absolute "$netlist")" "$work/inputs/net.v" --top lca --port scan_out
cp -r "$(absolute "$stages")" "$work/inputs/stages"

# JOB
# Two asynchronous clocks need control_rule off, so glitches and crossings are left to the
# crossing check of sign-off.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'lca'
verilog_design2_top: 'lca'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: $threads
budget_wall_s: $budget
EOF

# RUN
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: .*' "$work/run.log" | cut -c1-300 || true)
{
  echo "netlist $netlist"
  echo "exit $status after $seconds s"
  echo "${verdict:-no verdict}"
} | tee "$work/summary.txt"
exit $status
