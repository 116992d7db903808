#!/usr/bin/env bash
# Four-state reset check of weta_dbf in Icarus, with the engine's synthesized
# netlist in the four engine places and with an idle stand-in engine. RTL=DIR
# takes the top's RTL files from DIR in place of rtl/, by name, and NETLIST
# names another engine netlist.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xcheck
rtl=${RTL:-$root/rtl}
netlist=${NETLIST:-$root/build/dbf_engine/results/asap7/dbf_engine/base/1_2_yosys.v}
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell

mode=check
case "${1:-}" in
  "") ;;
  --self-test) mode=self_test ;;
  *)
    echo "usage: $0 [--self-test]   (--self-test runs a netlist copy with one reset cut, which must fail)"
    exit 2
    ;;
esac

if [ "$mode" = self_test ]; then
  build=${BUILD:-$root/build/verif/xcheck_bad}
else
  build=${BUILD:-$root/build/verif/xcheck}
fi
mkdir -p "$build"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "pass    $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL    $1"
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    fail "$tool is not installed"
    finish
  fi
done

# design files in the order of design.json, from $rtl
files=$(python3 - "$root/design.json" "$rtl" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) for path in design["files"]))
PY
)
if [ -z "$files" ]; then
  fail "no design files from design.json"
  finish
fi

# the top's own files, which compile in Icarus
engine_only="dbf_eng_ctl dbf_eng_fifo dbf_eng_issue dbf_eng_load dbf_eng_path dbf_eng_scan dbf_eng_skid dbf_eng_unload dbf_engine dbf_filter dbf_filter_decide dbf_filter_line dbf_filter_table dbf_filter_terms"
top_files=""
for file in $files; do
  name=$(basename "$file" .sv)
  case " $engine_only " in
    *" $name "*) ;;
    *) top_files="$top_files $file" ;;
  esac
done

# kit cell models for the _L and _SL cells
#
# The kit has RVT models only, so the copies are renamed. Cells that
# tb/models also defines (ICGx1, DFFASRHQNx1) are dropped from the copies
# because Icarus rejects a second definition of a module. The kit's specify
# blocks stay: Icarus 13 ignores their paths (the "sorry: ifnone" messages
# are harmless) but still drives each $setuphold delayed_* net as a copy of
# its pin, and the UDPs read only those nets.
cell_models() {
  local cells=$build/cells
  local defined
  rm -rf "$cells"
  mkdir -p "$cells"
  defined=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root"/tb/models/*.sv | tr '\n' ' ')
  for file in "$kit"/asap7sc7p5t_AO_RVT_TT_201020.v "$kit"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      "$kit"/asap7sc7p5t_OA_RVT_TT_201020.v "$kit"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
    if [ ! -f "$file" ]; then
      echo "missing cell models: $file"
      return 1
    fi
    for flavor in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" \
        | awk -v defined="$defined" '
            BEGIN { count = split(defined, names, " "); for (i = 1; i <= count; i++) skip[names[i]] = 1 }
            /^module / { name = $2; sub(/\(.*/, "", name); if (name in skip) dropping = 1 }
            !dropping { print }
            /^endmodule/ { dropping = 0 }' \
        > "$cells/$(basename "$file" .v)_$flavor.v"
    done
  done
}

# one compile and simulation, sets outcome (PASS, FAIL or ERROR) and summary
simulate() {
  local name=$1
  shift
  local log=$build/$name.log
  rm -f "$build/$name.vvp" "$log"
  outcome=ERROR
  if ! iverilog -g2012 -o "$build/$name.vvp" -s weta_dbf_xcheck_tb "$@" "$root"/tb/models/*.sv \
      "$here/weta_dbf_xcheck_tb.sv" > "$build/$name.compile.log" 2>&1; then
    summary="compile error, see $build/$name.compile.log"
    grep -E 'error|assert' "$build/$name.compile.log" | awk -F: '!seen[$1 FS $2]++' | head -10
    return
  fi
  if ! timeout 600 vvp -n "$build/$name.vvp" > "$log" 2>&1; then
    summary="vvp stopped or timed out, see $log"
    return
  fi
  summary=$(grep -E '^xcheck: [0-9]+ X or Z' "$log" | sed 's/^xcheck: //')
  summary="$summary, $(grep -m1 -E '^(ERROR.*0x0000|xcheck: read)' "$log" | sed 's/^xcheck: //')"
  if grep -q '^xcheck: PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
    outcome=PASS
  elif grep -q '^xcheck: FAIL$' "$log"; then
    outcome=FAIL
    summary="$summary; $(grep -m1 '^ERROR' "$log"), see $log"
  else
    summary="no result line, see $log"
  fi
}

if [ ! -f "$netlist" ]; then
  fail "gate_engines: no engine netlist at $netlist (run the dbf_engine synthesis first)"
  finish
fi
if ! cell_models; then
  fail "gate_engines: cell models are incomplete"
  finish
fi

if [ "$mode" = self_test ]; then
  # The edge buffer's in_ready flop takes its own QN as D, so it never leaves
  # its power-up X. The check fails on this copy with X on
  # u_engine0..3.edge_in_ready from the first checked cycle.
  if ! python3 - "$netlist" "$build/dbf_engine_bad.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"DFFHQNx1_ASAP7_75t_L \\u_edge_buffer\.in_ready\$\S*\s*\((.*?)\);", text, re.S)
if not cell:
    sys.exit("no u_edge_buffer.in_ready flop in " + sys.argv[1])
body = cell.group(1)
qn = re.search(r"\.QN\(([^)]*)\)", body).group(1)
cut = re.sub(r"\.D\([^)]*\)", ".D(" + qn + ")", body)
open(sys.argv[2], "w").write(text[:cell.start(1)] + cut + text[cell.end(1):])
PY
  then
    fail "bad_reset: could not make the netlist copy"
    finish
  fi
  simulate bad_reset $top_files "$build/dbf_engine_bad.v" "$build"/cells/*.v
  if [ "$outcome" = FAIL ] && grep -q 'edge_in_ready is x' "$build/bad_reset.log"; then
    pass "bad_reset: failed as it should ($summary)"
  else
    fail "bad_reset: expected X on edge_in_ready, got $outcome ($summary)"
  fi
  finish
fi

simulate gate_engines $top_files "$netlist" "$build"/cells/*.v
if [ "$outcome" = PASS ]; then
  pass "gate_engines: $summary"
else
  fail "gate_engines: $summary"
fi

simulate idle_engines $top_files "$here/dbf_engine_idle.sv"
if [ "$outcome" = PASS ]; then
  pass "idle_engines: $summary"
else
  fail "idle_engines: $summary"
fi

finish
