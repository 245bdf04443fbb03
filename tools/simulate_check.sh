#!/usr/bin/env bash
# Simulation for the own sign-off scripts
set -euo pipefail

# Take an optional random start, then the source list, top, log, time limit in seconds and the run's plusargs
random=()
if [ "${1:-}" = "--random-start" ]; then
  random=(--two-state="random:$2" --two-state-module "$3")
  shift 3
fi
file_list=$1
top=$2
log=$3
seconds=$4
shift 4

# Compile and run in one step, four states unless a random start is asked for, without cell timing
echo "simulate_check: $top $* ${random[*]}" > "$log"
timeout "$seconds" "${POPPY:-poppy}" sim -f "$file_list" --top "$top" --threads "${SIM_THREADS:-4}" \
  -nospecify --timescale 1ns/1ps "${random[@]}" "$@" >> "$log" 2>&1
