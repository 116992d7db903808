#!/usr/bin/env bash
# Unit benches of the register block, the metadata intake and the edge unit
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_front
cases=${CASES:-$root/tests/cases}
rtl=$root/rtl
models=$root/tb/models
benches=$root/tests/unit
mkdir -p "$build"
cd "$build" || exit 1

passed=0
failed=0

verilate() {
  local top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module "$top" -Mdir "obj_$top" -o sim "$@" > "build_$top.log" 2>&1
}

# one simulation; it passes when it prints PASS and no FAIL
run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  if grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $*"
    grep -m 5 '^FAIL' "$log"
  fi
}

# edge beats of every window from the model
names=$(ls "$cases"/*.reg 2>/dev/null | xargs -r -n 1 basename | sed 's/\.reg$//')
if [ -z "$names" ]; then
  echo "no cases in $cases"
  failed=$((failed + 1))
elif ! python3 "$root/model/dbf_model.py" vectors "$cases" "$build/vectors" > vectors.log 2>&1; then
  echo "model vectors failed, see $build/vectors.log"
  failed=$((failed + 1))
  names=""
fi

if verilate dbf_edge_tb "$rtl/dbf_pkg.sv" "$models/fakeram_256x128.sv" "$models/DFFASRHQNx1_ASAP7_75t_L.sv" \
    "$rtl/dbf_sram_256x128.sv" "$rtl/dbf_sync.sv" "$rtl/dbf_reset_sync.sv" "$rtl/dbf_reg_bridge.sv" \
    "$rtl/dbf_regs.sv" "$rtl/dbf_meta_in.sv" "$rtl/dbf_mv_close.sv" "$rtl/dbf_bs.sv" "$rtl/dbf_edge.sv" \
    "$benches/dbf_edge_tb.sv"; then
  for name in $names; do
    run "edge_$name.full.log" obj_dbf_edge_tb/sim +case="$name" +cases="$cases" +vectors=vectors \
      +valid=100 +ready=100
    run "edge_$name.random.log" obj_dbf_edge_tb/sim +case="$name" +cases="$cases" +vectors=vectors \
      +valid=70 +ready=60 +seed=7 +done_delay=6000
  done
else
  echo "edge bench did not build, see $build/build_dbf_edge_tb.log"
  failed=$((failed + 1))
fi

# the same bench in four-state simulation, where an unknown beat fails the compare
if iverilog -g2012 -o icarus_edge.vvp "$rtl/dbf_pkg.sv" "$models/fakeram_256x128.sv" \
    "$models/DFFASRHQNx1_ASAP7_75t_L.sv" "$rtl/dbf_sram_256x128.sv" "$rtl/dbf_sync.sv" "$rtl/dbf_reset_sync.sv" \
    "$rtl/dbf_reg_bridge.sv" "$rtl/dbf_regs.sv" "$rtl/dbf_meta_in.sv" "$rtl/dbf_mv_close.sv" "$rtl/dbf_bs.sv" \
    "$rtl/dbf_edge.sv" "$benches/dbf_edge_tb.sv" > build_icarus_edge.log 2>&1; then
  for name in $names; do
    run "icarus_edge_$name.log" vvp -n icarus_edge.vvp +case="$name" +cases="$cases" +vectors=vectors \
      +valid=80 +ready=80 +seed=3
  done
else
  echo "edge bench did not build in Icarus, see $build/build_icarus_edge.log"
  failed=$((failed + 1))
fi

if verilate dbf_reg_bridge_tb "$models/DFFASRHQNx1_ASAP7_75t_L.sv" "$rtl/dbf_sync.sv" "$rtl/dbf_reset_sync.sv" \
    "$rtl/dbf_reg_bridge.sv" "$rtl/dbf_regs.sv" "$benches/dbf_reg_bridge_tb.sv"; then
  for periods in "943 4000" "4000 943" "943 1000" "1000 1000" "10000 943" "943 10000" "2500 3700"; do
    set -- $periods
    for seed in 1 2 3; do
      run "bridge_$1_$2_$seed.log" obj_dbf_reg_bridge_tb/sim +clk_ps="$1" +reg_clk_ps="$2" +seed="$seed" \
        +rounds=300
    done
  done
else
  echo "bridge bench did not build, see $build/build_dbf_reg_bridge_tb.log"
  failed=$((failed + 1))
fi

if verilate dbf_regs_tb "$rtl/dbf_sync.sv" "$rtl/dbf_reg_bridge.sv" "$rtl/dbf_regs.sv" \
    "$benches/dbf_regs_tb.sv"; then
  run regs.log obj_dbf_regs_tb/sim
else
  echo "register bench did not build, see $build/build_dbf_regs_tb.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
