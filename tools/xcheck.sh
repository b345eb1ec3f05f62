#!/usr/bin/env bash
set -uo pipefail

out_dir=$1
netlist=$2
shift 2
threads=${THREADS:-4}
tb_dir=${TB_DIR:-tb}
scripts=$(cd "$(dirname "$0")/../scripts" && pwd -P)
seq_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir/summary.txt"
failures=0

# The RTL instantiates the kit's clock gate, so its model comes along.
simulate() {
  local name=$1
  shift
  poppy sim --top xcheck_tb --threads "$threads" -nospecify --cache "$out_dir/cache" \
    "$@" "$tb_dir/fakeram_256x64.sv" "$tb_dir/xcheck_tb.sv" > "$out_dir/$name.log" 2>&1
}

verdict() {
  local name=$1 status=$2 expected=$3
  local log=$out_dir/$name.log
  local message
  if [ "$expected" = pass ] && [ "$status" = 0 ] && grep -q '^XCHECK PASS' "$log"; then
    message="PASS $name: $(grep -h -m1 'cycles checked' "$log")"
  elif [ "$expected" = fail ] && [ "$status" != 0 ] && grep -q 'XCHECK FAIL' "$log"; then
    message="PASS $name fails as it should: $(grep -h -m1 '^ERROR' "$log")"
  else
    message="FAIL $name: exit $status, see $log"
    failures=$((failures + 1))
  fi
  echo "$message" | tee -a "$out_dir/summary.txt"
}

# RTL FROM AN UNKNOWN STATE
for seed in 1 2 3; do
  simulate rtl_seed$seed -v "$seq_models" "$@" --seed $seed
  verdict rtl_seed$seed $? pass
done

# SYNTHESIZED NETLIST
python3 "$scripts/cell_models.py" "$out_dir/cells.v"
simulate netlist -v "$out_dir/cells.v" "$netlist" --seed 1 ${NETLIST_ARGS:-}
verdict netlist $? pass

# SELF-TEST
# A copy of the RTL whose ring register keeps its value through the ring reset must fail.
rm -rf "$out_dir/unreset"
mkdir -p "$out_dir/unreset"
cp "$@" "$out_dir/unreset/"
ring=$out_dir/unreset/lca_ring.sv
sed -i "s/ring_register <= '0;/ring_register <= ring_register;/" "$ring"
if grep -q 'ring_register <= ring_register;' "$ring"; then
  simulate unreset_ring -v "$seq_models" "$out_dir"/unreset/*.sv --seed 1
  verdict unreset_ring $? fail
else
  echo "FAIL unreset_ring: the ring register's reset was not found in $ring"
  failures=$((failures + 1))
fi

echo "$failures failed" | tee -a "$out_dir/summary.txt"
[ "$failures" = 0 ]
