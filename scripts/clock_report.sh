#!/usr/bin/env bash
set -u

usage="usage: scripts/clock_report.sh [--design weta_dbf|dbf_engine] [--corners LIST]
  [--netlist FILE] [--spef FILE] [--engine-netlist FILE] [--engine-spef FILE]
  [--sdc FILE] [--insertion-max PS] [--skew-max PS] [--out DIR] [--jobs N]"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

design=weta_dbf
corners="slow typical fast"
netlist=""
spef=""
engine_netlist=build/dbf_engine/results/asap7/dbf_engine/base/6_final.v
engine_spef=build/dbf_engine/results/asap7/dbf_engine/base/6_final.spef
sdc=""
insertion_max=595
skew_max=100
out=""
jobs=2
session_timeout=1500

while [ $# -gt 0 ]; do
  [ "$1" != --help ] || { echo "$usage"; exit 0; }
  [ $# -ge 2 ] || { echo "clock report: $1 needs a value" >&2; exit 2; }
  case $1 in
    --design) design=$2 ;;
    --corners) corners=$2 ;;
    --netlist) netlist=$2 ;;
    --spef) spef=$2 ;;
    --engine-netlist) engine_netlist=$2 ;;
    --engine-spef) engine_spef=$2 ;;
    --sdc) sdc=$2 ;;
    --insertion-max) insertion_max=$2 ;;
    --skew-max) skew_max=$2 ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done

case $design in
  weta_dbf) clocks="clk reg_clk"; default_out=build/timing/clock ;;
  dbf_engine) clocks="clk"; default_out=build/timing/clock/dbf_engine ;;
  *) echo "clock report: no design $design" >&2; exit 2 ;;
esac
results=build/$design/results/asap7/$design/base
netlist=${netlist:-$results/6_final.v}
spef=${spef:-$results/6_final.spef}
sdc=${sdc:-constraints/$design.sdc}
out=${out:-$default_out}

inputs="$netlist $spef $sdc"
if [ "$design" = weta_dbf ]; then
  inputs="$inputs $engine_netlist $engine_spef"
fi
missing=0
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "clock report: missing $file" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 2
for corner in $corners; do
  case $corner in
    slow|typical|fast) ;;
    *) echo "clock report: no corner $corner" >&2; exit 2 ;;
  esac
done
for limit in "$insertion_max" "$skew_max"; do
  [[ $limit =~ ^[0-9]+(\.[0-9]+)?$ ]] || { echo "clock report: limit $limit is not a number of ps" >&2; exit 2; }
done

mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# one session a corner, at most $jobs at once
run_corner() {
  local corner=$1
  rm -f "$out/$corner.txt" "$out/$corner.csv" "$out/$corner.rc"
  TIMING_DESIGN=$design TIMING_CORNER=$corner TIMING_CLOCKS=$clocks \
  TIMING_NETLIST=$netlist TIMING_SPEF=$spef \
  TIMING_ENGINE_NETLIST=$engine_netlist TIMING_ENGINE_SPEF=$engine_spef \
  TIMING_SDC=$sdc TIMING_INSERTION_MAX=$insertion_max TIMING_SKEW_MAX=$skew_max \
  TIMING_REPORT=$out/$corner.txt TIMING_TABLE=$out/$corner.csv \
    timeout "$session_timeout" sta -no_init -no_splash -exit scripts/clock_report.tcl \
    > "$out/$corner.log" 2>&1
  echo $? > "$out/$corner.rc"
}

start=$SECONDS
for corner in $corners; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_corner "$corner" &
done
wait

# verdicts
status=0
summary=$out/summary.csv
echo "corner,clock,level,sinks,min_ps,mean_ps,max_ps,skew_ps,late_ps,result" > "$summary"
for corner in $corners; do
  rc=$(cat "$out/$corner.rc" 2>/dev/null || echo none)
  verdict=$(grep -E "^clock report $corner: (PASS|FAIL)$" "$out/$corner.txt" 2>/dev/null | awk '{print $NF}')
  if [ "$rc" != 0 ]; then
    echo "clock report $corner: ERROR, session exit $rc, see $out/$corner.log"
    grep -E '^Error|^problem' "$out/$corner.log" | head -n 5
    status=1
    continue
  fi
  if [ -z "$verdict" ] || [ ! -s "$out/$corner.csv" ]; then
    echo "clock report $corner: ERROR, no verdict or table in $out/$corner.txt"
    status=1
    continue
  fi
  if grep -qvE '^[a-z]+,[a-z_]+,[A-Za-z0-9_]+,[0-9]+,(-?[0-9.]+,){5}(PASS|FAIL|report)$' "$out/$corner.csv"; then
    echo "clock report $corner: ERROR, unreadable line in $out/$corner.csv"
    status=1
    continue
  fi
  cat "$out/$corner.csv" >> "$summary"
  grep -E '^(clk|reg_clk)$|^all |^limits|^problem' "$out/$corner.txt" | sed "s/^/  $corner: /"
  echo "clock report $corner: $verdict"
  [ "$verdict" = PASS ] || status=1
done
echo "clock report done in $((SECONDS - start)) s, figures in $summary"
exit $status
