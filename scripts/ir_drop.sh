#!/usr/bin/env bash
# Static IR drop of VDD and VSS at 1.25 times the dense workload's power, for
# dbf_engine and weta_dbf (both when no level is named), into build/ir/.
# The top takes each engine at the power of the last engine run.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=$root/build/ir
mkdir -p "$out"

db=""
sdc=""
spef=""
activity=$root/build/activity/workload.vcd.gz
default_activity=""
limit=""
levels=""
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=$(realpath -m "$2"); shift 2 ;;
    --sdc) sdc=$(realpath -m "$2"); shift 2 ;;
    --spef) spef=$(realpath -m "$2"); shift 2 ;;
    --activity) activity=$(realpath -m "$2"); shift 2 ;;
    --default-activity) default_activity=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    dbf_engine|weta_dbf) levels="$levels $1"; shift ;;
    *) echo "ir_drop: unknown argument $1"; exit 2 ;;
  esac
done
levels=${levels:-dbf_engine weta_dbf}
if [ -n "$db" ] && [ "$(echo $levels | wc -w)" -ne 1 ]; then
  echo "ir_drop: --db names the database of one level"
  exit 2
fi
command -v openroad > /dev/null || { echo "ir_drop: openroad is not installed"; exit 1; }

flow_var() {
  make --no-print-directory -s -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/$1/config.mk" \
    WORK_HOME="$root/build/$1" "print-$2" | sed -n "s/^$2: *//p"
}

failed=0
for level in $levels; do
  echo "== $level"
  results=$root/build/$level/results/asap7/$level/base
  level_db=${db:-$results/6_final.odb}
  level_sdc=$sdc
  level_spef=$spef
  stem=${level_db%.odb}
  if [ -z "$level_sdc" ]; then
    level_sdc=$stem.sdc
    [ -f "$level_sdc" ] || level_sdc=$(dirname "$level_db")/2_floorplan.sdc
  fi
  if [ -z "$level_spef" ] && [ "$(basename "$level_db")" = 6_final.odb ]; then
    level_spef=$stem.spef
  fi
  missing=""
  for file in "$level_db" "$level_sdc" $level_spef; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "ir_drop $level: FAIL, missing$missing"
    failed=1
    continue
  fi

  # the flow's slow corner: its Liberty and its supply
  libs=$(flow_var "$level" LIB_FILES)
  corner=$(flow_var "$level" CORNER)
  supply=$(flow_var "$level" VOLTAGE)
  platform=$(flow_var "$level" PLATFORM_DIR)
  if [ -z "$libs" ] || [ -z "$corner" ] || [ -z "$supply" ] || [ -z "$platform" ]; then
    echo "ir_drop $level: FAIL, no Liberty, supply or platform from the flow"
    failed=1
    continue
  fi

  engine_watts=0
  if [ "$level" = weta_dbf ]; then
    scope=weta_dbf_tb/dut
    sources=bumps
    level_limit=${limit:-2.0}
    if [ ! -s "$out/dbf_engine.power" ]; then
      echo "ir_drop $level: FAIL, no engine power in $out/dbf_engine.power, run dbf_engine first"
      failed=1
      continue
    fi
    engine_watts=$(cat "$out/dbf_engine.power")
  else
    scope=weta_dbf_tb/dut/u_engine0
    sources=pins
    level_limit=${limit:-1.0}
  fi

  rm -f "$out/$level".* "$out/${level}"_*
  log=$out/$level.log
  IR_LEVEL=$level IR_OUT=$out IR_DB=$level_db IR_SDC=$level_sdc IR_SPEF=$level_spef \
    IR_VCD=$activity IR_SCOPE=$scope IR_DEFAULT_ACTIVITY=$default_activity \
    IR_CORNER=$corner IR_SUPPLY=$supply IR_SCALE=1.25 IR_LIMIT_PCT=$level_limit IR_SOURCES=$sources \
    IR_ENGINE_WATTS=$engine_watts LIB_FILES=$libs PLATFORM_DIR=$platform \
    timeout 600 openroad -no_init -no_splash -threads 3 -exit "$root/scripts/ir_drop.tcl" > "$log" 2>&1
  status=$?
  grep -E '^(FAIL|activity):' "$log"
  if [ -f "$out/$level.rpt" ]; then
    cat "$out/$level.rpt"
  fi
  if [ $status -ne 0 ] || ! grep -q "^ir_drop $level: PASS$" "$log"; then
    [ $status -eq 124 ] && echo "ir_drop $level: timed out after 600 s"
    echo "ir_drop $level: FAIL, see $log"
    failed=1
  fi

  # maps at 1.25 times the power
  for rail in VDD VSS; do
    if [ ! -s "$out/${level}_$rail.csv" ]; then
      echo "ir_drop $level: FAIL, no voltages of $rail to map"
      failed=1
      continue
    fi
    bumps=()
    [ -f "$out/$level.$rail.vsrc" ] && bumps=(--bumps "$out/$level.$rail.vsrc")
    # shellcheck disable=SC2046
    if ! python3 "$root/scripts/ir_map.py" "$out/${level}_$rail.csv" "$out/${level}_$rail.png" --rail "$rail" \
        --supply "$supply" --scale 1.25 --die $(cat "$out/$level.die") --macros "$out/$level.macros" "${bumps[@]}"; then
      echo "ir_drop $level: FAIL, no map of $rail"
      failed=1
    fi
  done
done

[ "$failed" -eq 0 ]
