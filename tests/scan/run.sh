#!/usr/bin/env bash
# Scan shift check of a scan-stitched netlist. The extra files hold the
# netlists of hardened blocks inside TOP (dbf_engine inside weta_dbf).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell

usage() {
  echo "usage: $0 NETLIST TOP [EXTRA.v ...] | --self-test"
  exit 2
}

# The self-test runs the netlists of tests/cases/scan in both simulators.
# top_broken.v takes the SI of one flop of chain 1 from a data input, and
# top_gated.v closes the clock gate of one flop of chain 1 in shift. The check
# fails on both as it should: chain 1 has no length, and in Icarus its
# scan_out stays X in the gated case.
if [ "${1:-}" = --self-test ]; then
  cases=$root/tests/cases/scan
  passed=0
  failed=0
  for simulator in icarus verilator; do
    for name in good broken gated; do
      output=$(SIM=$simulator BUILD=$root/build/verif/scan_self/${name}_$simulator \
        "$0" "$cases/top_$name.v" scan_case "$cases/block.v")
      status=$?
      echo "$output" | sed "s/^/$name $simulator: /"
      case $name/$simulator in
        good/*) expected='^[0-9]+ passed, 0 failed$' want=0 ;;
        gated/icarus) expected='^FAIL    chain 1: no length.*X or Z bits' want=1 ;;
        *) expected='^FAIL    chain 1: no length' want=1 ;;
      esac
      got=0
      [ $status -eq 0 ] || got=1
      if [ $got -eq $want ] && echo "$output" | grep -Eq "$expected"; then
        passed=$((passed + 1))
        echo "pass    $name case in $simulator gives the expected result"
      else
        failed=$((failed + 1))
        echo "FAIL    $name case in $simulator: exit status $status, no line matching $expected"
      fi
    done
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

[ $# -ge 2 ] || usage
netlist=$1
top=$2
shift 2
extra=("$@")
build=${BUILD:-$root/build/verif/scan/$top}
mkdir -p "$build"

stop() {
  echo "FAIL    $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
for file in "$netlist" "${extra[@]}"; do
  [ -f "$file" ] || stop "no netlist $file"
done

# kit cell models for the _L and _SL cells
#
# The kit has RVT models only, so the copies are renamed. Cells that
# tb/models also defines (ICGx1, DFFASRHQNx1) are left out of the copies
# because Icarus rejects a second definition of a module. The copies lose the
# specify blocks and the gates that only feed them, and each $setuphold
# delayed_* net, which the UDPs read, becomes an assign from its pin.
#
# Flops are rewritten as one nonblocking always block each. The kit's flop is
# about ten primitives, two UDPs among them, and made the run several times
# slower. Its outputs also change in the active region, so a flop on a deeper
# branch of the zero-delay clock tree could capture the new value of its SI.
# The rewrite keeps the kit's X rules for a clean edge and for an edge from 0
# through X (X unless the value is unchanged).
cells=$build/cells
rm -rf "$cells"
mkdir -p "$cells"
kit_files=("$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${kit_files[@]}"; do
  [ -f "$file" ] || stop "no cell models $file"
done
defined=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root"/tb/models/*.sv)
python3 "$here/scan_check.py" models --folder "$cells" --skip $defined -- "${kit_files[@]}" \
  || stop "could not copy the cell models"

# cone of scan_out, wrapper, empty filler, tap and decap cells
#
# The simulation runs on the cells that can reach a scan_out with scan_en
# high. D of a scan flop and ENA of a clock gate are not followed when SE is
# on scan_en, because the cell ignores them then. The rest of the logic
# would only toggle with the shifted data and costs most of the run time.
if ! counts=$(python3 "$here/scan_check.py" prepare --top "$top" --wrapper "$build/scan_dut.sv" \
    --physical "$cells/physical_cells.v" --cone "$build/cone.v" \
    --models "$cells"/asap7*.v "$root"/tb/models/*.sv -- "$netlist" "${extra[@]}" 2> "$build/prepare.log"); then
  stop "$(tail -1 "$build/prepare.log")"
fi
read -r chains flops physical cells_total cells_kept <<< "$counts"
[ "${flops:-0}" -gt 0 ] || stop "no SDFH cells under $top"
echo "info    $top: $chains chains, $flops SDFH cells, $cells_kept of $cells_total cells in the scan cone, $physical physical-only cell types"

# Icarus keeps X and Z, but needs about 2 us a flop and cycle. Above
# SCAN_ICARUS_MAX scan cells Verilator runs instead, which has two states
# only. It runs twice from different random power-up states, so a scan_out
# that still depends on the power-up state after the flush breaks the chain
# match in at least one of the runs.
simulator=${SIM:-auto}
if [ "$simulator" = auto ]; then
  simulator=icarus
  [ "$flops" -le "${SCAN_ICARUS_MAX:-20000}" ] || simulator=verilator
fi

# a chain can hold every flop, so the run may last twice that
limit=$((2 * flops + 64))
sources=("$build/cone.v" "$cells"/*.v "$root"/tb/models/*.sv "$build/scan_dut.sv" "$here/scan_shift_tb.sv")
streams=()
rm -f "$build"/sim*.log "$build"/streams*.txt
case $simulator in
  icarus)
    if ! iverilog -g2012 -o "$build/scan.vvp" -s scan_shift_tb \
        -Pscan_shift_tb.CHAINS="$chains" -Pscan_shift_tb.LIMIT="$limit" \
        "${sources[@]}" > "$build/compile.log" 2>&1; then
      grep -E 'error' "$build/compile.log" | head -5
      stop "compile error, see $build/compile.log"
    fi
    rm -f "$build/streams.txt"
    if ! timeout "${TIMEOUT:-1200}" vvp -n "$build/scan.vvp" +streams="$build/streams.txt" > "$build/sim.log" 2>&1; then
      stop "vvp stopped or timed out after ${TIMEOUT:-1200} s, see $build/sim.log"
    fi
    streams=("$build/streams.txt")
    ;;
  verilator)
    command -v verilator > /dev/null || stop "verilator is not installed"
    rm -rf "$build/verilator"

    # -O0 cuts the build of the engine to a third, and each run still takes under a second
    if ! timeout "${TIMEOUT:-1200}" verilator --binary --timing -j 2 --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build/verilator" \
        --top-module scan_shift_tb -GCHAINS="$chains" -GLIMIT="$limit" -o scan_sim \
        "${sources[@]}" > "$build/compile.log" 2>&1; then
      grep -E '%Error' "$build/compile.log" | head -5
      stop "verilator build failed or timed out, see $build/compile.log"
    fi
    for seed in 1 2; do
      rm -f "$build/streams_$seed.txt"
      if ! timeout "${TIMEOUT:-1200}" "$build/verilator/scan_sim" +streams="$build/streams_$seed.txt" \
          +verilator+rand+reset+2 +verilator+seed+$seed > "$build/sim_$seed.log" 2>&1; then
        stop "simulation stopped or timed out, see $build/sim_$seed.log"
      fi
      streams+=("$build/streams_$seed.txt")
    done
    ;;
  *)
    stop "unknown simulator $simulator"
    ;;
esac
for file in "${streams[@]}"; do
  [ -f "$file" ] || stop "no streams from the simulation in $build"
done
echo "info    $simulator: $(grep -h '^scan:' "$build"/sim*.log | sed 's/^scan: //' | sort -u | tr '\n' ' ')"

python3 "$here/scan_check.py" compare --cells "$flops" "${streams[@]}"
