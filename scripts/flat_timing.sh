#!/usr/bin/env bash
set -u

usage="usage: scripts/flat_timing.sh [--corners LIST] [--modes LIST]
  [--netlist FILE] [--spef FILE] [--engine-netlist FILE] [--engine-spef FILE]
  [--sdc FILE] [--design weta_dbf|dbf_engine] [--out DIR] [--jobs N]"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

design=weta_dbf
corners="slow fast"
modes="func shift"
netlist=""
spef=""
engine_netlist=build/dbf_engine/results/asap7/dbf_engine/base/6_final.v
engine_spef=build/dbf_engine/results/asap7/dbf_engine/base/6_final.spef
sdc=""
out=""
jobs=2
session_timeout=1500

while [ $# -gt 0 ]; do
  [ "$1" != --help ] || { echo "$usage"; exit 0; }
  [ $# -ge 2 ] || { echo "flat timing: $1 needs a value" >&2; exit 2; }
  case $1 in
    --design) design=$2 ;;
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    --netlist) netlist=$2 ;;
    --spef) spef=$2 ;;
    --engine-netlist) engine_netlist=$2 ;;
    --engine-spef) engine_spef=$2 ;;
    --sdc) sdc=$2 ;;
    --out) out=$2 ;;
    --jobs) jobs=$2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done

case $design in
  weta_dbf) default_out=build/timing/flat ;;
  dbf_engine) default_out=build/timing/flat/dbf_engine ;;
  *) echo "flat timing: no design $design" >&2; exit 2 ;;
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
    echo "flat timing: missing $file" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 2
for corner in $corners; do
  case $corner in
    slow|fast) ;;
    *) echo "flat timing: no corner $corner" >&2; exit 2 ;;
  esac
done
for mode in $modes; do
  case $mode in
    func|shift) ;;
    *) echo "flat timing: no mode $mode" >&2; exit 2 ;;
  esac
done

mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# one session for each corner and mode, at most $jobs at once
run_session() {
  local name=$1_$2
  rm -f "$out/$name.txt" "$out/$name.rc"
  TIMING_DESIGN=$design TIMING_CORNER=$1 TIMING_MODE=$2 \
  TIMING_NETLIST=$netlist TIMING_SPEF=$spef \
  TIMING_ENGINE_NETLIST=$engine_netlist TIMING_ENGINE_SPEF=$engine_spef \
  TIMING_SDC=$sdc TIMING_REPORT=$out/$name.txt \
    timeout "$session_timeout" sta -no_init -no_splash -exit scripts/flat_timing.tcl \
    > "$out/$name.log" 2>&1
  echo $? > "$out/$name.rc"
}

start=$SECONDS
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$corner" "$mode" &
  done
done
wait

# exactly one number for each figure, or the report is unread
figure() {
  local pattern=$1 file=$2 values
  values=$(grep -E "^$pattern -?[0-9]+(\.[0-9]+)?$" "$file" | awk '{print $NF}')
  [ "$(echo "$values" | grep -c .)" -eq 1 ] || return 1
  echo "$values"
}

status=0
summary=$out/summary.csv
boundary=$out/boundary.csv
echo "corner,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,failing_endpoints" > "$summary"
echo "corner,mode,engine,direction,setup_ps,hold_ps" > "$boundary"
for corner in $corners; do
  for mode in $modes; do
    name=${corner}_$mode
    report=$out/$name.txt
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo none)
    if [ "$rc" != 0 ]; then
      echo "flat timing $corner $mode: ERROR, session exit $rc, see $out/$name.log"
      grep -E '^Error' "$out/$name.log" | head -n 5
      status=1
      continue
    fi
    if ! grep -qx "flat timing $corner $mode: complete" "$report" 2>/dev/null; then
      echo "flat timing $corner $mode: ERROR, $report is incomplete"
      status=1
      continue
    fi
    if ! setup_wns=$(figure "worst slack max" "$report") ||
       ! setup_tns=$(figure "tns max" "$report") ||
       ! setup_failing=$(figure "failing endpoints max" "$report") ||
       ! hold_wns=$(figure "worst slack min" "$report") ||
       ! hold_tns=$(figure "tns min" "$report") ||
       ! hold_failing=$(figure "failing endpoints min" "$report"); then
      echo "flat timing $corner $mode: ERROR, slack summary in $report not read"
      status=1
      continue
    fi
    if ! unclocked=$(figure "register clock pins without their active clock edge:" "$report"); then
      echo "flat timing $corner $mode: ERROR, count of unclocked registers in $report not read"
      status=1
      continue
    fi
    echo "$corner,$mode,$setup_wns,$setup_tns,$hold_wns,$hold_tns,$((setup_failing + hold_failing))" >> "$summary"
    if [ "$unclocked" -gt 0 ]; then
      echo "flat timing $corner $mode: $unclocked register clock pins see no active clock edge and are not timed"
    fi
    echo "flat timing: setup $setup_wns ps, hold $hold_wns ps ($corner, $mode; failing endpoints $setup_failing setup, $hold_failing hold)"

    # worst crossing of each engine boundary, setup and hold
    if [ "$design" = weta_dbf ]; then
      lines=$(grep -cE '^boundary u_engine[0-9] (in|out) (max|min) (-?[0-9]+\.[0-9]|none)$' "$report")
      if [ "$lines" -ne 16 ]; then
        echo "flat timing $corner $mode: ERROR, $lines of 16 boundary lines in $report"
        status=1
        continue
      fi
      awk -v corner="$corner" -v mode="$mode" '
        /^boundary / { slack[$2 "," $3 "," $4] = $5; key[$2 "," $3] = 1 }
        END {
          for (k in key) print corner "," mode "," k "," slack[k ",max"] "," slack[k ",min"]
        }' "$report" | sort >> "$boundary"
    fi
  done
done
echo "flat timing done in $((SECONDS - start)) s, figures in $summary"
exit $status
