#!/usr/bin/env bash
# Testbench run in Poppy
set -euo pipefail

# Take an optional random start, then the source list, top, log and the run's plusargs
random=()
if [ "${1:-}" = "--random-start" ]; then
  random=(--two-state="random:$2" --two-state-module "$3")
  shift 3
fi
file_list=$1
top=$2
log=$3
shift 3

# Compile and run in one step, four states unless a random start is asked for
echo "simulate: $top $* ${random[*]}" > "$log"
timeout 600 "${POPPY:-poppy}" sim -f "$file_list" --top "$top" --threads 4 "${random[@]}" "$@" >> "$log" 2>&1
