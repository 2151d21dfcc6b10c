#!/usr/bin/env bash
# Run one of the own database checks in OpenROAD

set -u
name=$1
script=$2
verdict=$(echo "$name" | tr a-z A-Z)

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root" || exit 1
out=${OWN_OUT:-build/own_checks}
mkdir -p "$out"
if ! command -v openroad >/dev/null; then
  echo "$verdict FAIL: openroad not found"
  exit 1
fi

echo "$name: log in $out/$name.log"
timeout 1800 openroad -threads "${OWN_THREADS:-2}" -no_init -no_splash -exit "$script" > "$out/$name.log" 2>&1
status=$?
cat "$out/$name.log"
if ! grep -qE "^$verdict (PASS|FAIL)" "$out/$name.log"; then
  echo "$verdict FAIL: $script stopped with status $status before its verdict"
  exit 1
fi
[ "$status" -eq 0 ] && grep -q "^$verdict PASS" "$out/$name.log"
