#!/usr/bin/env bash
# Wiring trace of the top level

set -u

fail() {
  echo "TOP_TRACE FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || fail "cannot enter $root"
out=${TRACE_OUT:-build/own_checks/top_trace}
if [ -n "${OWN_DIR_jam_top:-}" ]; then
  gds=${GDS_jam_top:-$OWN_DIR_jam_top/final.gds}
else
  gds=${GDS_jam_top:-build/jam_top/eco/final.gds}
fi
slice_lef=${LEF_jam_slice:-build/jam_slice/views/jam_slice.lef}
match_lef=${LEF_jam_match:-build/jam_match/views/jam_match.lef}
technology=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/KLayout/asap7.lyt
python=${PYTHON_EXE:-python3}
options=""
[ "${TRACE_SUPPLIES:-1}" = 1 ] || options=--no-supplies
command -v openroad >/dev/null || fail "openroad not found"
"$python" -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# Export the nets, pins and placement of the top's database
echo "top_trace: exporting the database, log in $out/export.log"
TRACE_EXPORT=$out/database.tsv timeout 600 openroad -threads 1 -no_init -no_splash -exit \
  scripts/top_trace_export.tcl > "$out/export.log" 2>&1
status=$?
grep -E "^(top_trace_export|Error)" "$out/export.log"
[ "$status" -ne 124 ] || fail "the export timed out"
[ "$status" -eq 0 ] || fail "the export exited with $status, see $out/export.log"

# Trace the GDS under an 8 GB limit of address space, so that a runaway run fails instead of
# starving the machine
echo "top_trace: tracing $gds, log in $out/trace.log"
(
  ulimit -v 8388608
  timeout 1800 "$python" scripts/top_trace.py --gds "$gds" --database "$out/database.tsv" \
    --slice-lef "$slice_lef" --match-lef "$match_lef" --technology "$technology" \
    --report "$out/findings.txt" --threads "${OWN_THREADS:-2}" $options
) > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
[ "$status" -ne 124 ] || fail "the trace timed out"
grep -qE "^TOP_TRACE (PASS|FAIL)" "$out/trace.log" || fail "the trace stopped with status $status before its verdict"
[ "$status" -eq 0 ] && grep -q "^TOP_TRACE PASS" "$out/trace.log"
