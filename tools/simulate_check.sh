#!/usr/bin/env bash
# Simulation for the own sign-off scripts
set -euo pipefail

# Take the source list, top, log, time limit in seconds and the run's plusargs
file_list=$1
top=$2
log=$3
seconds=$4
shift 4

# Compile and run in one step, four states, without cell timing
echo "simulate_check: $top $*" > "$log"
timeout "$seconds" "${POPPY:-poppy}" sim -f "$file_list" --top "$top" --threads "${SIM_THREADS:-4}" \
  -nospecify --timescale 1ns/1ps "$@" >> "$log" 2>&1
