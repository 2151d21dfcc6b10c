#!/usr/bin/env bash
# Four-state reset check

set -u

fail() {
  echo "FOUR_STATE FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root" || fail "cannot enter $root"
export TMPDIR=${TMPDIR:-/tmp}

# Check the tools and the kit
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no ASAP7 sequential cell models in $kit"

work=$(mktemp -d "$TMPDIR/four_state.XXXXXX") || fail "cannot make a work folder"
trap 'rm -rf "$work"' EXIT

# List the RTL, include folders and defines
design=${FOUR_STATE_DESIGN:-designs/jam_top.json}
[ -z "${FOUR_STATE_DESIGN:-}" ] || [ -f "$design" ] || fail "$design is missing"
if [ -f "$design" ]; then
  echo "four_state: RTL list from $design"
  python3 - "$design" > "$work/args" 2> "$work/json.log" <<'EOF' || fail "$design: $(tail -n 1 "$work/json.log")"
import json
import os
import sys

design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print("-I" + folder)
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = [name if value is None else "%s=%s" % (name, value) for name, value in defines.items()]
for define in defines:
    print("-D" + define)
files = design.get("files") or []
if not files:
    sys.exit("no files listed")
for name in files:
    if not os.path.isfile(name):
        sys.exit("missing " + name)
    print(name)
EOF
else
  echo "four_state: designs/jam_top.json is missing, taking every Verilog file under rtl/"
  find rtl -name '*.v' | sort > "$work/args"
fi
mapfile -t args < "$work/args"
[ "${#args[@]}" -gt 0 ] || fail "no RTL files found"

# Take the SRAM models and the kit cells, such as the clock gate ICGx1_ASAP7_75t_R, as libraries
libraries=()
for model in rtl/macros/*.v; do
  libraries+=(-l "$model")
done
for model in "$kit"/asap7sc7p5t_*.v; do
  libraries+=(-l "$model")
done

# Compile, with the bench first so that its timescale covers RTL files without one
echo "four_state: compiling ${#args[@]} RTL arguments with iverilog -g2012"
iverilog -g2012 -s jam_four_state_tb -o "$work/four_state.vvp" \
  tests/four_state/jam_four_state_tb.v "${args[@]}" "${libraries[@]}" > "$work/compile.log" 2>&1
status=$?

# Drop the kit models' notes on their specify blocks, which Icarus ignores here
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ "$status" -eq 0 ] || fail "iverilog exited with $status"

echo "four_state: simulating"
timeout 600 vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "FOUR_STATE FAIL" "$work/sim.log" && exit 1
grep -q "^FOUR_STATE PASS" "$work/sim.log" || fail "the simulation gave no verdict"
exit 0
