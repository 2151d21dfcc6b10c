#!/usr/bin/env bash
# Flat timing of the block in every mode

set -u

fail() {
  echo "FLAT_TIMING FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || fail "cannot enter $root"
out=${FLAT_OUT:-build/own_checks/flat_timing}
export FLAT_OUT=$out
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_CACHE=${LIB_CACHE:-build/platform/lib}
threads=${OWN_THREADS:-2}
command -v sta >/dev/null || fail "sta not found"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# Run one session for each mode and corner: setup and hold at SS, hold at FF
# FLAT_MODES and FLAT_CORNERS narrow the run, for the bad-input runs
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
expected=0
for mode in $modes; do
  for corner in $corners; do
    if [ "$corner" = SS ]; then
      expected=$((expected + 2))
    else
      expected=$((expected + 1))
    fi
    echo "flat_timing: $mode at $corner, log in $out/$mode.$corner.log"
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout 3600 sta -threads "$threads" -no_init -no_splash -exit \
      scripts/flat_timing.tcl > "$out/$mode.$corner.log" 2>&1
    status=$?
    grep -E "^(own_levels|flat_timing|FLAT_TIMING_ITEM|Error)" "$out/$mode.$corner.log"
    [ "$status" -ne 124 ] || fail "$mode at $corner timed out"
    [ "$status" -eq 0 ] || fail "sta exited with $status in $mode at $corner"
    grep -q "^flat_timing: $mode at $corner done" "$out/$mode.$corner.log" || fail "$mode at $corner did not finish"
    for report in "$out/$mode".*."$corner".end.rpt; do
      echo "flat_timing: worst endpoints in $report"
      grep -E "VIOLATED|MET|group" "$report" | head -n 12
    done
  done
done

# Collect the results
items=$(cat "$out"/*.log | grep "^FLAT_TIMING_ITEM")
[ "$(echo "$items" | grep -c .)" -eq "$expected" ] || fail "expected $expected results, found $(echo "$items" | grep -c .)"
echo "$items" | awk '{printf "%-6s %-6s %-3s WNS %10s ps  TNS %14s ps  %s\n", $2, $3, $4, $6, $9, $11}' | tee "$out/summary.txt"
worst_setup=$(echo "$items" | awk '$3 == "setup" {print $6}' | sort -g | head -1)
worst_hold=$(echo "$items" | awk '$3 == "hold" {print $6}' | sort -g | head -1)
worst_setup=${worst_setup:-"(not run)"}
misses=$(echo "$items" | grep -c " missed$")
if [ "$misses" -gt 0 ]; then
  echo "FLAT_TIMING FAIL: $misses of $expected checks missed, worst setup $worst_setup ps, worst hold $worst_hold ps"
  exit 1
fi
echo "FLAT_TIMING PASS: worst setup $worst_setup ps, worst hold $worst_hold ps"
