#!/usr/bin/env bash
# Usage: tests/run_bench.sh [RUN ...]   (every run when none is named)
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period=${BENCH_PERIOD_NS:-0.7407}
runs=(workload slow_clients tables one_lane reset_rx reset_core reset_reg reset_all frame_pulse table_change registers)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
files=$build/files.f
{
  ls rtl/*.sv
  ls tb/cells/*.sv
  echo tb/models/fakeregfile_128x64.sv
  echo tb/skeena_tb_pkg.sv
  echo tb/skeena_map_tb.sv
} > "$files"

# build
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module skeena_map_tb -f "$files" --Mdir "$build/obj" -o skeena_map_tb > "$build/build.log" 2>&1; then
  grep -A4 '%Error' "$build/build.log" | head -40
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
  timeout 300 "$build/obj/skeena_map_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-14s %6.1f s  pass\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s %6.1f s  FAIL  %s\n' "$run" "$seconds" "$(grep -m1 -e 'BENCH ERROR' -e '%Error' "$log")"
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
