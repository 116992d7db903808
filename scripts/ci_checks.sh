#!/usr/bin/env bash
# The checks of every landing: model, unit benches, the four-state reset check,
# sign-off's lock, design, bench and mutant groups at both levels, the engine
# placed to global placement with its checks, and the early sign-off of both
# levels. Each step counts as one pass or one failure; a step that cannot run
# fails.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
logs=$root/build/ci
mkdir -p "$logs"

passed=0
failed=0
listed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# a sign-off run passes unless its verdict is FAIL or ERROR; OPEN lists misses
# that stand in signoff/pending, PARTIAL is the verdict of --only and --early
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.signoff" 2>&1
  local status=$?
  cat "$log.signoff"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log.signoff" | tail -n 1)
  echo "verdict: ${verdict:-none}"
  [ "$status" -eq 0 ] || return 1
  case "$verdict" in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) return 0 ;;
    *) return 1 ;;
  esac
}

# one of the project's own checks: a failure whose key stands in signoff/pending
# is a listed miss, printed as such, and does not fail the landing
own_step() {
  local name=$1
  local key=$2
  shift 2
  echo "== $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    listed=$((listed + 1))
    echo "   FAILED, a listed miss: $(grep "^$key[[:space:]]" signoff/pending)"
    tail -n 5 "$logs/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED, last lines of build/ci/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/   | /'
  fi
}

# model
step model_tests python3 -m pytest -q tests/unit/test_model.py
step model_cases python3 model/dbf_model.py check tests/cases

# unit benches
step unit_filter make -f tests/unit/Makefile.filter
step unit_front bash tests/unit/run_front.sh
step unit_back make -f tests/unit/Makefile.back all
step unit_engine bash tests/unit/run_engine.sh
own_step xcheck xcheck bash tests/xcheck/run.sh

# sign-off groups that need only the sources; each run empties its own folder
step signoff_engine signoff_step "$logs/signoff_engine" signoff/dbf_engine.toml --only lock,design,bench,mutants
step signoff_top signoff_step "$logs/signoff_top" signoff/weta_dbf.toml --only lock,design,bench,mutants

# engine to global placement, then the top's synthesis against the engine's views
step engine_place make gp-dbf_engine
step engine_placed_check make check-placed-dbf_engine CHECK_PLACED_ODB="$root/build/dbf_engine/placed.odb"
own_step engine_floorplan_check check_floorplan make check-floorplan-dbf_engine CHECK_ODB="$root/build/dbf_engine/placed.odb"
step engine_early signoff_step "$logs/engine_early" signoff/dbf_engine.toml --early build/dbf_engine/placed.odb
step top_synth make views-dbf_engine synth-weta_dbf
step top_early signoff_step "$logs/top_early" signoff/weta_dbf.toml --early build/weta_dbf/results/asap7/weta_dbf/base/1_2_yosys.v

echo
if [ -n "$failures" ]; then
  echo "failed steps:$failures"
fi
if [ "$listed" -gt 0 ]; then
  echo "listed misses: $listed (signoff/pending)"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
