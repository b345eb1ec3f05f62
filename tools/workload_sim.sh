#!/usr/bin/env bash
set -uo pipefail

out_dir=$1
scope=$2
netlist=$3
shift 3
threads=${THREADS:-4}
scripts=$(cd "$(dirname "$0")/../scripts" && pwd -P)
mkdir -p "$out_dir"
rm -f "$out_dir/workload.saif" "$out_dir/workload.log"
python3 "$scripts/cell_models.py" "$out_dir/cells.v"

# The remaining arguments are the bench's files and its plusargs. Every net of the scope is
# traced, so that no activity of the netlist is left to the timer's guess.
poppy sim --top "${scope%%.*}" --threads "$threads" -nospecify --cache "$out_dir/cache" \
  -v "$out_dir/cells.v" "$netlist" "$@" \
  --activity "$out_dir/workload.saif" --activity-scope "$scope" > "$out_dir/workload.log" 2>&1
status=$?
if [ $status != 0 ] || ! grep -q '^BENCH PASS' "$out_dir/workload.log"; then
  echo "FAIL workload on $netlist: exit $status, see $out_dir/workload.log"
  exit 1
fi
