#!/usr/bin/env bash
# Usage: tests/run_bench.sh [--corners | RUN ...]
#
# With no argument the runs of sign-off's bench check go; --corners runs the
# configuration corners of the calendar and the GMP engines instead, which
# sign-off leaves out for time.
#
# The bench is built as the sign-off bench check builds it: C++ at -O1, and
# registers and memories start from zeros. BENCH_OPT=-Os gives Verilator's
# default optimisation, whose runs take about 1.6 times as long. The runs here
# go one at a time with the cell models of tb/cells; sign-off's take about
# 1.3 times as long, with its cell models from the Liberty and four runs at
# a time.
# BENCH_SEED=N starts every register, memory and uninitialised bench variable
# from random values of seed N, as the gate-level runs do. BENCH_RTL names
# another folder of RTL sources, and BENCH_JOBS the compile jobs.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
opt=${BENCH_OPT:--O1}
rtl=${BENCH_RTL:-rtl}
start_state=(+verilator+seed+1)
if [ -n "${BENCH_SEED:-}" ]; then
  start_state=(+verilator+rand+reset+2 "+verilator+seed+$BENCH_SEED")
fi
runs=(workload slow_clients tables one_lane reset_rx reset_core reset_reg reset_all frame_pulse table_change registers swap_fill)
corners=(lane_n_change small_contexts full_load full_load_85 swap_fill swap_hold wide_context widest_context wide_law commit_at_frame mix_wide_one mix_wide_two mix_three mix_four mix_ten mix_seven swap_narrow widest_above cut_first)
if [ "${1:-}" = --corners ]; then
  runs=("${corners[@]}")
elif [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
files=$build/files.f
{
  ls "$rtl"/*.sv
  ls tb/cells/*.sv
  echo tb/models/fakeregfile_128x64.sv
  echo tb/skeena_tb_pkg.sv
  echo tb/skeena_map_tb.sv
  echo tb/rewind_check.sv
} > "$files"

# build
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module skeena_map_tb -f "$files" --Mdir "$build/obj" -o skeena_map_tb > "$build/build.log" 2>&1 \
  || ! make -s -C "$build/obj" -f Vskeena_map_tb.mk -j "${BENCH_JOBS:-4}" OPT_FAST="$opt" OPT_GLOBAL="$opt" OBJCACHE= \
    >> "$build/build.log" 2>&1; then
  grep -A4 -e '%Error' -e 'error:' "$build/build.log" | head -40
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  timeout 300 "$build/obj/skeena_map_tb" "${start_state[@]}" "+test=$run" +period_ns=0.7407 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  cycles=$(sed -n 's/.* register accesses, \([0-9]*\) core cycles$/\1/p' "$log")
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-14s %6.1f s %8s cycles  pass\n' "$run" "$seconds" "${cycles:-?}"
  else
    failed=$((failed + 1))
    printf '%-14s %6.1f s %8s cycles  FAIL  %s\n' "$run" "$seconds" "${cycles:-?}" \
      "$(grep -m1 -e 'BENCH ERROR' -e '%Error' "$log")"
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
