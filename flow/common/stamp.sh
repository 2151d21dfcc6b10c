#!/bin/bash
# Content stamp of a flow stage

set -euo pipefail

stamp=$1
shift

# Hash every named file by content, and every -s string as given
sum=$(
  while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
      echo "setting $2"
      shift 2
      continue
    fi
    if [ ! -f "$1" ]; then
      echo "stamp: input $1 is missing" >&2
      exit 1
    fi
    echo "$1 $(sha256sum < "$1" | cut -d' ' -f1)"
    shift
  done | sha256sum | cut -d' ' -f1
)

# Rewrite the stamp only on a change, so that make sees the content and not the dates
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $(basename "$stamp") changed, stage will run"
