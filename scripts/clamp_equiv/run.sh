#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)

[ $# -eq 3 ] || { echo "FAIL clamp_equiv usage: run.sh RELEASED_RTL CHANGED_RTL WORK_FOLDER"; exit 1; }
mkdir -p "$3" || exit 1
work=$(cd "$3" && pwd)
for folder in "$1" "$2"; do
  [ -f "$folder/lca_input.sv" ] || { echo "FAIL clamp_equiv missing $folder/lca_input.sv"; exit 1; }
done

timeout 600 yosys -c "$here/miter.tcl" -- "$1" "$2" "$work" > "$work/proof.log" 2>&1
status=$?
if [ $status = 0 ] && grep -q "Induction step proven: SUCCESS" "$work/proof.txt"; then
  echo "PASS clamp_equiv every register and output of lca_input equal to release 3.0's, the sample lanes mapped from -128 to -127, by induction of length 1 with its base case at the zero state"
  exit 0
fi
if grep -q "model found for base case" "$work/proof.txt" 2>/dev/null; then
  steps=$(grep -c "^\[base case" "$work/proof.txt")
  echo "FAIL clamp_equiv counterexample from the zero state in $steps cycles, see $work/proof.txt"
else
  echo "FAIL clamp_equiv undecided (exit $status), see $work/proof.log"
fi
exit 1
