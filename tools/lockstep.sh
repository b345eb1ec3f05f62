#!/usr/bin/env bash
set -uo pipefail

out_dir=$1
golden=$2
candidate=$3
shift 3
threads=${THREADS:-4}
period_ns=${PERIOD_NS:-0.625}
scripts=$(cd "$(dirname "$0")/../scripts" && pwd -P)
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.vcd "$out_dir/summary.txt"
failures=0

report() {
  echo "$1" | tee -a "$out_dir/summary.txt"
}

# A latch model stands in for the kit's clock gate, so that a gated clock rises in the same
# time step as clk and its registers sample what the clk registers held before the edge.
cat > "$out_dir/icg_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
EOF

simulate() {
  local release=$1 name=$2 top=$3
  local sources=${!release}
  shift 3
  poppy sim --top "$top" --threads "$threads" --timescale 1ns/1ps --cache "$out_dir/cache_$release" \
    "$out_dir/icg_model.sv" "$sources"/rtl/*.sv "$sources/tb/fakeram_256x64.sv" "$sources/tb/lca_model.sv" \
    "$sources/tb/lca_tb.sv" +vcd_arrays "$@" > "$out_dir/$name.log" 2>&1
}

# REGISTERS
# The whole design is dumped for one picosecond, and its always_ff targets are then traced alone.
for release in golden candidate; do
  simulate $release $release lca_tb -vcd "$out_dir/$release.header.vcd" -timeout 1 +test=workload
  python3 "$scripts/lockstep_registers.py" select "${!release}/rtl" "$out_dir/$release.header.vcd" \
    "$out_dir/$release.dump.sv" > "$out_dir/$release.select.log" 2>&1
  status=$?
  report "$([ $status = 0 ] && echo PASS || echo FAIL) $release: $(tail -1 "$out_dir/$release.select.log")"
  [ $status = 0 ] || exit 1
  rm -f "$out_dir/$release.header.vcd"
done

# TESTS
for run in "$@"; do
  test=${run%:*}
  seed=${run#*:}
  name=${test}_seed$seed
  start=$SECONDS
  verdict=PASS
  notes=""
  for release in golden candidate; do
    simulate $release "$release.$name" lockstep_dump "$out_dir/$release.dump.sv" \
      +test="$test" +seed="$seed" +period_ns="$period_ns" +lockstep_vcd="$out_dir/$release.$name.vcd"
    status=$?
    if [ $status != 0 ] || ! grep -q '^BENCH PASS' "$out_dir/$release.$name.log"; then
      verdict=FAIL
      notes="$notes, $release bench failed (exit $status)"
    fi
  done

  # The traces are compared even after a bench failure, to show where the registers part.
  python3 "$scripts/lockstep_registers.py" compare "$out_dir/golden.$name.vcd" "$out_dir/candidate.$name.vcd" \
    > "$out_dir/$name.compare.log" 2>&1
  if [ $? != 0 ]; then
    verdict=FAIL
  fi
  report "$verdict $name: $(grep -h '^compared' "$out_dir/$name.compare.log")$notes, $((SECONDS - start)) s"
  if [ $verdict = PASS ]; then
    rm -f "$out_dir"/*."$name".vcd
  else
    grep -h -m4 '^cycle\|^ERROR' "$out_dir/$name.compare.log" | tee -a "$out_dir/summary.txt"
    failures=$((failures + 1))
  fi
done

report "$failures failed"
[ "$failures" = 0 ]
