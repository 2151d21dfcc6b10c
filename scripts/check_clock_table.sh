#!/usr/bin/env bash
# Check a hand-off clock table: a row for the flops, the SRAMs and all sinks of every partition
# instance, a row for the top's own flops and all its sinks, and a row for the whole block, each
# with a count above zero and a number in every time column
# Usage: scripts/check_clock_table.sh TABLE.csv
set -u
table=${1:?usage: check_clock_table.sh TABLE.csv}
[ -s "$table" ] || { echo "CLOCK_TABLE_ROWS FAIL: $table is missing or empty"; exit 1; }
head -1 "$table" | grep -qx "instance,sinks,count,earliest_ps,mean_ps,latest_ps,skew_ps,skew_limit_ps,result" \
  || { echo "CLOCK_TABLE_ROWS FAIL: $table has an unknown header"; exit 1; }
missing=()
for row in u_slice0,flops u_slice0,srams u_slice0,all u_slice1,flops u_slice1,srams u_slice1,all \
    u_match,flops u_match,srams u_match,all u_slice2,flops u_slice2,srams u_slice2,all \
    u_slice3,flops u_slice3,srams u_slice3,all top,flops top,all block,all; do
  awk -F, -v key="$row" 'NR > 1 && $1 "," $2 == key && $3 > 0 && $4 ~ /^-?[0-9.]+$/ && $5 ~ /^-?[0-9.]+$/ \
    && $6 ~ /^-?[0-9.]+$/ && $7 ~ /^[0-9.]+$/ {found = 1} END {exit !found}' "$table" || missing+=("$row")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "CLOCK_TABLE_ROWS FAIL: $table lacks ${missing[*]}"
  exit 1
fi
echo "CLOCK_TABLE_ROWS PASS: $table has every partition instance's flops, SRAMs and all sinks, the top's and the block's"
