#!/usr/bin/env bash
# Four-state reset check of weta_dbf in Icarus. RTL=DIR takes the RTL files
# from DIR in place of rtl/, by name.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xcheck
build=${BUILD:-$root/build/verif/xcheck}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

passed=0
failed=0

fail() {
  failed=$((failed + 1))
  echo "failed: $1"
}

# design files in the order of design.json, from $rtl
files=$(python3 - "$root/design.json" "$rtl" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) for path in design["files"]))
PY
)
if [ -z "$files" ]; then
  echo "no design files from design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# the engine's own files, for the run that stands an idle model in its place
engine_only="dbf_eng_ctl dbf_eng_fifo dbf_eng_issue dbf_eng_load dbf_eng_path dbf_eng_scan dbf_eng_skid dbf_eng_unload dbf_engine dbf_filter dbf_filter_decide dbf_filter_line dbf_filter_table dbf_filter_terms"
top_files=""
for file in $files; do
  name=$(basename "$file" .sv)
  case " $engine_only " in
    *" $name "*) ;;
    *) top_files="$top_files $file" ;;
  esac
done

check() {
  local name=$1
  shift
  local log=$build/$name.log
  if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    fail "$name: iverilog or vvp is not installed"
    return
  fi
  if ! iverilog -g2012 -o "$build/$name.vvp" -s weta_dbf_xcheck_tb "$@" "$root"/tb/models/*.sv \
      "$here/weta_dbf_xcheck_tb.sv" > "$build/$name.compile.log" 2>&1; then
    fail "$name: compile error, see $build/$name.compile.log"
    # first message at each place
    grep -E 'error|sorry: Subroutine|assert' "$build/$name.compile.log" | awk -F: '!seen[$1 FS $2]++' | head -20
    return
  fi
  vvp -n "$build/$name.vvp" > "$log" 2>&1
  grep -E '^(ERROR|NOTE|xcheck)' "$log" | sed "s/^/$name: /"
  if grep -q '^xcheck: PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
  else
    fail "$name, see $log"
  fi
}

check top $files
check top_idle_engines $top_files "$here/dbf_engine_idle.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
