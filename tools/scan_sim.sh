#!/usr/bin/env bash
set -uo pipefail

out_dir=$1
netlist=$2
threads=${THREADS:-4}
tb_dir=${TB_DIR:-tb}
scripts=$(cd "$(dirname "$0")/../scripts" && pwd -P)
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir/summary.txt"
python3 "$scripts/cell_models.py" "$out_dir/cells.v"
failures=0

report() {
  echo "$1" | tee -a "$out_dir/summary.txt"
}

# Chains are traced from the netlist, and the shift bench takes each chain's length and
# inversion from that trace.
shift_netlist() {
  local name=$1 netlist=$2 chains=$3
  poppy sim --top scan_tb --threads "$threads" -nospecify --cache "$out_dir/cache" \
    -v "$out_dir/cells.v" "$netlist" "$tb_dir/fakeram_256x64.sv" "$tb_dir/scan_tb.sv" $(cat "$chains") \
    > "$out_dir/$name.log" 2>&1
}

# TRACE
python3 "$scripts/scan_chains.py" "$netlist" --plusargs "$out_dir/chains.args" \
  --order "$out_dir/chains.txt" > "$out_dir/trace.log"
trace=$?
report "$([ $trace = 0 ] && echo PASS || echo FAIL) trace: $(tail -1 "$out_dir/trace.log")"
[ $trace = 0 ] || failures=$((failures + 1))

# SHIFT
shift_netlist shift "$netlist" "$out_dir/chains.args"
if [ $? = 0 ] && grep -q '^SCAN PASS' "$out_dir/shift.log"; then
  report "PASS shift: $(grep -c '^chain ' "$out_dir/shift.log") chains shift their pattern after their traced length"
else
  report "FAIL shift: see $out_dir/shift.log"
  failures=$((failures + 1))
fi

# SELF-TEST
# A copy of the netlist with one scan input cut, in the middle of chain 5, must fail both.
victim=$(awk '$1 == 5 && $2 == 400 { print $3 }' "$out_dir/chains.txt")
cut=$out_dir/cut.v
if [ -n "$victim" ] && python3 - "$netlist" "$cut" "$victim" <<'EOF'
import re
import sys

source, target, victim = sys.argv[1:]
text = open(source).read()
start = text.index(" " + victim + " ")
end = text.index(");", start)
cell, count = re.subn(r"\.SI\([^()]*?\)", ".SI(1'b0)", text[start:end], count=1)
if count != 1:
    sys.exit(1)
open(target, "w").write(text[:start] + cell + text[end:])
EOF
then
  python3 "$scripts/scan_chains.py" "$cut" > "$out_dir/cut_trace.log"
  cut_trace=$?
  shift_netlist cut_shift "$cut" "$out_dir/chains.args"
  cut_shift=$?
  if [ $cut_trace != 0 ] && [ $cut_shift != 0 ] && grep -q 'SCAN FAIL' "$out_dir/cut_shift.log"; then
    report "PASS cut chain fails as it should: $(grep -m1 '^ERROR' "$out_dir/cut_shift.log")"
  else
    report "FAIL cut chain: trace exit $cut_trace, shift exit $cut_shift"
    failures=$((failures + 1))
  fi
  rm -f "$cut"
else
  report "FAIL cut chain: no flop at place 400 of chain 5 to cut"
  failures=$((failures + 1))
fi

report "$failures failed"
[ "$failures" = 0 ]
