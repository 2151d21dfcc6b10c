#!/usr/bin/env bash
# Clock table of the block at both corners

set -u

fail() {
  echo "CLOCK_TABLE FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || fail "cannot enter $root"
out=${CLOCK_OUT:-build/own_checks/clock_table}
export CLOCK_OUT=$out
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export LIB_CACHE=${LIB_CACHE:-build/platform/lib}
threads=${OWN_THREADS:-2}
command -v sta >/dev/null || fail "sta not found"
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# Measure each corner in its own session; CLOCK_CORNERS narrows the run
corners=${CLOCK_CORNERS:-SS FF}
for corner in $corners; do
  echo "clock_table: $corner, log in $out/$corner.log"
  CLOCK_CORNER=$corner timeout 3600 sta -threads "$threads" -no_init -no_splash -exit scripts/clock_table.tcl \
    > "$out/$corner.log" 2>&1
  status=$?
  grep -vE "^Warning" "$out/$corner.log"
  [ "$status" -ne 124 ] || fail "$corner timed out"
  [ "$status" -eq 0 ] || fail "sta exited with $status at $corner"
  grep -q "^clock_table: $corner done" "$out/$corner.log" || fail "$corner did not finish"
  [ -s "$out/clock_table.$corner.csv" ] || fail "no table for $corner"
done

# Judge both corners
items=$(cd "$out" && for corner in $corners; do grep -h "^CLOCK_TABLE_ITEM" "$corner.log"; done)
[ "$(echo "$items" | grep -c .)" -eq "$(echo $corners | wc -w)" ] || fail "expected a result for each of $corners"
[ -s "$out/clock_table.SS.csv" ] || fail "no table at SS"
latest=$(awk -F, '$1 == "block" {print $6}' "$out"/clock_table.SS.csv)
skew=$(awk -F, '$1 == "block" {print $7}' "$out"/clock_table.SS.csv)
if echo "$items" | grep -q " missed"; then
  echo "CLOCK_TABLE FAIL: latest insertion $latest ps, block skew $skew ps at SS; $(echo "$items" | grep " missed" | cut -d' ' -f2- | paste -sd'|' | sed 's/|/; /g')"
  exit 1
fi
echo "CLOCK_TABLE PASS: latest insertion $latest ps, block skew $skew ps at SS, tables in $out"
