#!/usr/bin/env bash
# Activity of the dense workload for power analysis. A first run of
# +test=workload must pass and finds the steady window, and a second run dumps
# that window to build/activity/workload.vcd.gz.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/activity
mkdir -p "$out"
cd "$out" || exit 1
rm -f workload.vcd workload.vcd.gz window.txt

fail() {
  echo "activity: $1"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
files=$(python3 - "$root/design.json" "$root" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], path) for path in design["files"]))
PY
)
[ -n "$files" ] || fail "no design files from design.json"

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --trace-max-width 1024 -j 3 -CFLAGS -O1 \
  --top-module weta_dbf_tb --Mdir obj -o bench "$root/scripts/activity.vlt" $files \
  "$root"/tb/models/*.sv "$root/tb/weta_dbf_tb.sv" "$root/scripts/activity_window.sv" > build.log 2>&1 \
  || fail "bench did not build, see $out/build.log"

# full run: the bench must pass, and it gives the window
obj/bench +test=workload +cases="$root/tests/cases" > workload.log 2>&1
grep -q '^BENCH PASS$' workload.log || fail "workload run did not pass, see $out/workload.log"
read -r start stop < <(sed -n 's/^ACTIVITY window \([0-9.]*\) \([0-9.]*\) ns.*/\1 \2/p' workload.log)
[ -n "${start:-}" ] && [ -n "${stop:-}" ] || fail "no window in $out/workload.log"
awk -v a="$start" -v b="$stop" 'BEGIN { exit !(a > 0 && b > a) }' || fail "empty window $start to $stop ns"

# dump run, stopped at the end of the window
obj/bench +test=workload +cases="$root/tests/cases" +dump_file=workload.vcd \
  +dump_start_ns="$start" +dump_stop_ns="$stop" > dump.log 2>&1
grep -q '^ACTIVITY dumped' dump.log || fail "no dump, see $out/dump.log"
[ -s workload.vcd ] || fail "workload.vcd is empty"
gzip -f workload.vcd

{
  echo "source tb/weta_dbf_tb.sv +test=workload, case dense"
  echo "window $start $stop ns"
  grep '^FIGURE' workload.log
  grep '^ACTIVITY window' workload.log
} > window.txt
cat window.txt
echo "activity: $out/workload.vcd.gz"
