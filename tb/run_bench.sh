#!/usr/bin/env bash
# Testbench runs in Verilator, and optionally in the four-state simulator of tools/
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
build=${BUILD:-/var/cache/blowhole_duc/tb}

usage="usage: tb/run_bench.sh [--four-state] [RUN ...]

Runs every bench run of design.json, or the RUNs given (for example
\"+test=registers\"). The RTL and bench are taken from the rtl/ and tb/ of the
folder that SOURCES names, or else from build/src, which make sources first
brings up to date with the patches of eco/. BUILD is the work folder
(default $build)."
case "${1:-}" in
  -h|--help) echo "$usage"; exit 0 ;;
esac
mkdir -p "$build"

# Take the patched sources unless SOURCES names others
if [ -z "${SOURCES:-}" ]; then
  make -s --no-print-directory sources || { echo "make sources failed"; exit 1; }
  SOURCES=build/src
fi
sources=$(cd "$SOURCES" 2>/dev/null && pwd) || { echo "no sources folder $SOURCES"; exit 1; }
echo "sources from $sources"

# Take the runs from design.json
mapfile -t runs < <(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)' design.json) || true
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs read from design.json"
  exit 1
fi

# Model the kit cells that the RTL instantiates, from their Liberty functions
cat > "$build/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic state0;
  always @(edge CLK or edge ENA or edge SE) if (!CLK) state0 <= ENA | SE;
  assign GCLK = CLK & state0;
endmodule
module INVx1_ASAP7_75t_R(output wire Y, input wire A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELLS

files=("$sources"/rtl/*.sv "$sources"/rtl/models/*.sv "$build/kit_cells.sv" "$sources"/tb/tb_port_guard.sv
  "$sources"/tb/tb_blowhole_duc.sv)
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done
printf '%s\n' "${files[@]}" > "$build/files.f"

# Check the vectors are those the generator writes now
echo "checking vectors"
PYTHONDONTWRITEBYTECODE=1 python3 tests/cases/make_vectors.py --out "$build/vectors" > /dev/null
if ! diff -rq "$build/vectors" tests/cases/vectors > /dev/null; then
  echo "vectors in tests/cases/vectors are stale: run tests/cases/make_vectors.py"
  exit 1
fi

simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
  simulator=four-state
  shift
fi

# Runs named on the command line replace the list, for example "+test=carrier_reset"
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
if [ $simulator = verilator ]; then
  echo "building the testbench in $build/obj"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module tb_blowhole_duc --Mdir "$build/obj" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
    || { grep %Error "$build/build.log" | head; echo "0 passed, ${#runs[@]} failed"; exit 1; }
fi

# Run
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  if [ $simulator = verilator ]; then
    timeout 120 "$build/obj/bench" +verilator+seed+1 $run +period_ns=0.941176 > "$log" 2>&1
  else
    tools/simulate.sh "$build/files.f" tb_blowhole_duc "$log" $run +period_ns=0.941176
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6.2f s %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$log")"
  else
    failed=$((failed + 1))
    printf 'FAIL %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 ERROR "$log" | cut -c1-150)"
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

# Random start state: all four resets at the minimum length from a random state
if [ $simulator = four-state ]; then
  log="$build/random_start.log"
  tools/simulate.sh --random-start 7 blowhole_duc "$build/files.f" tb_blowhole_duc "$log" \
    +test=reset_together +period_ns=0.941176
  if [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS random start (reset_together)"
  else
    failed=$((failed + 1))
    echo "FAIL random start (reset_together)  $(grep -m1 ERROR "$log" | cut -c1-150)"
  fi
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
