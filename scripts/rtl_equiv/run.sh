#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
limit=900

fail() {
  echo "FAIL rtl_equiv $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: run.sh REFERENCE_RTL IMPLEMENTATION_RTL WORK_FOLDER"
reference=$(cd "$1" 2>/dev/null && pwd) || fail "missing reference folder $1"
implementation=$(cd "$2" 2>/dev/null && pwd) || fail "missing implementation folder $2"
work=$3
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# INPUTS
# Black-boxing these units is sound only while both releases hold the same source.
shared="lca_sram.sv lca_ring.sv lca_rst_sync.sv lca_gray_fifo.sv lca_sync.sv lca_pulse_sync.sv lca_toggle_sync.sv"
for file in lca.sv lca_slice.sv lca_seq.sv lca_ofifo.sv $shared; do
  [ -f "$reference/$file" ] || fail "missing $reference/$file"
  [ -f "$implementation/$file" ] || fail "missing $implementation/$file"
done
for file in $shared; do
  cmp -s "$reference/$file" "$implementation/$file" || fail "black-boxed unit $file differs between releases"
done
lags=$(sed -n 's/.*parameter int LAGS *= *\([0-9]*\).*/\1/p' "$reference/lca.sv" | head -1)
[ -n "$lags" ] || fail "no LAGS parameter in $reference/lca.sv"

# PROOF
# dprove runs with -r because its retiming step took 620 s on the whole block, against 25 s
# for register correspondence on the miter as built.
prove() {
  local name=$1 top=$2
  shift 2
  local folder=$work/$name
  mkdir -p "$folder"
  verdict=undecided
  local start=$(date +%s)

  timeout $limit yosys -c "$here/prep.tcl" -- "$reference" "$folder/reference.il" "$folder/reference" "$top" "$@" \
    > "$folder/reference.log" 2>&1 &
  local reference_job=$!
  timeout $limit yosys -c "$here/prep.tcl" -- "$implementation" "$folder/implementation.il" "$folder/implementation" "$top" "$@" \
    > "$folder/implementation.log" 2>&1 &
  local implementation_job=$!
  wait $reference_job || { detail="reference netlist failed, see $folder/reference.log"; return; }
  wait $implementation_job || { detail="implementation netlist failed, see $folder/implementation.log"; return; }
  timeout $limit yosys -c "$here/miter.tcl" -- "$folder/reference.il" "$folder/implementation.il" "$folder/miter.aig" "$top" \
    > "$folder/miter.log" 2>&1 || { detail="miter failed, see $folder/miter.log"; return; }
  local prepared=$(date +%s)

  timeout $limit yosys-abc -c "read_aiger $folder/miter.aig; print_stats; strash; dprove -r -v; write_cex -n $folder/counterexample.txt" \
    > "$folder/prove.log" 2>&1
  local status=$?
  local finished=$(date +%s)
  local gates=$(grep -o "^CLOCK GATES [0-9]* gates, [0-9]* of [0-9]*" "$folder/implementation.log" | cut -d' ' -f3,5,7)
  local size=$(grep -o "lat = *[0-9]*  and = *[0-9]*" "$folder/prove.log" | head -1 | tr -s ' ')
  detail="gates/rewritten/flop cells $gates, $size, prep $((prepared - start)) s, proof $((finished - prepared)) s"

  if [ $status -eq 124 ]; then
    detail="proof timed out after $limit s, $detail"
  elif [ $status -ne 0 ]; then
    detail="prover exited with $status, $detail"
  elif grep -q "Networks are equivalent" "$folder/prove.log"; then
    verdict=proved
  elif grep -qi "Networks are not equivalent" "$folder/prove.log"; then
    verdict=counterexample
    local frame=$(grep -o "asserted in frame [0-9]*" "$folder/prove.log" | head -1)
    detail="${frame:-output asserted}, trace in $folder/counterexample.txt, $detail"
  fi
}

# CHANGED UNITS
# The units are compared at their own ports first, where a broken gate shows up within a few
# cycles, while in the whole block the same fault may need hundreds of cycles to reach a port.
units="lca_ofifo:lca_ofifo lca_seq:lca_seq:LAGS=$lags"
for ((lag = 0; lag < lags; lag++)); do
  units="$units lca_slice_$lag:lca_slice:LAG=$lag:LAGS=$lags"
done
failed=""
for unit in $units; do
  IFS=: read -r name top settings <<< "$unit"
  prove "$name" "$top" $(tr ':' ' ' <<< "$settings")
  echo "unit $name: $verdict ($detail)"
  [ $verdict = proved ] || failed="$failed $name:$verdict"
done
[ -z "$failed" ] || fail "units not proved:$failed, whole block not run"

# WHOLE BLOCK
prove block lca
echo "block lca: $verdict ($detail)"
case $verdict in
  proved) echo "PASS rtl_equiv $reference = $implementation, every unit and every lca output equal from the zero state" ;;
  counterexample) fail "counterexample in the whole block, $detail" ;;
  *) fail "whole block undecided, $detail" ;;
esac
