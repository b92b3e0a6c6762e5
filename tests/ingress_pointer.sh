#!/usr/bin/env bash
# Usage: tests/ingress_pointer.sh [DEPTH ...]   (48, 128 and 144 when none is named)
set -u
cd "$(dirname "$0")/.."

build=${INGRESS_BUILD:-build/ingress_pointer}
depths=(48 128 144)
if [ $# -gt 0 ]; then
  depths=("$@")
fi
sources=(rtl/part_ingress.sv rtl/clock_gate.sv rtl/sync_2ff.sv tb/cells/ICGx1_ASAP7_75t_R.sv tests/ingress_pointer_tb.sv)

mkdir -p "$build"
passed=0
failed=0
for depth in "${depths[@]}"; do
  work=$build/depth$depth
  mkdir -p "$work"
  start=$(date +%s.%N)

  # build
  if ! verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
      --top-module ingress_pointer_tb -GDEPTH="$depth" "${sources[@]}" \
      --Mdir "$work/obj" -o ingress_pointer_tb > "$work/build.log" 2>&1; then
    failed=$((failed + 1))
    printf 'depth %-4s FAIL  build: %s\n' "$depth" "$(grep -m1 '%Error' "$work/build.log")"
    continue
  fi

  # run
  timeout 50 "$work/obj/ingress_pointer_tb" > "$work/run.log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  summary=$(grep -m1 "^depth $depth:" "$work/run.log" | sed "s/^depth $depth: //")
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$work/run.log" | tail -1)" = "PASS" ]; then
    passed=$((passed + 1))
    printf 'depth %-4s pass  %5.1f s  %s\n' "$depth" "$seconds" "$summary"
  else
    failed=$((failed + 1))
    kinds=$(grep 'errors of kind' "$work/run.log" | sed 's/errors of kind //' | paste -sd, - | sed 's/,/, /g')
    first=$(grep -m1 -e '^ERROR' -e '%Error' "$work/run.log" || echo "exit $status")
    printf 'depth %-4s FAIL  %5.1f s  %s\n' "$depth" "$seconds" "${kinds:-$first}"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
