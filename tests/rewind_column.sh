#!/usr/bin/env bash
# Usage: tests/rewind_column.sh
#
# Steps a client buffer back and reads the words again, in one buffer column
# with the testbench's rewind check bound in. REWIND_RTL names another folder
# of RTL sources.
set -u
cd "$(dirname "$0")/.."

build=${REWIND_BUILD:-build/rewind_column}
rtl=${REWIND_RTL:-rtl}
sources=("$rtl"/buffer_column.sv "$rtl"/client_sram.sv "$rtl"/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv
  tb/models/fakeregfile_128x64.sv tb/rewind_check.sv tests/rewind_column_tb.sv)

mkdir -p "$build"

# build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module rewind_column_tb \
    "${sources[@]}" --Mdir "$build/obj" -o rewind_column_tb > "$build/build.log" 2>&1; then
  echo "FAIL  build: $(grep -m1 '%Error' "$build/build.log")"
  exit 1
fi

# run
timeout 60 "$build/obj/rewind_column_tb" > "$build/run.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$build/run.log" | tail -1)" = "PASS" ] && ! grep -q '%Error' "$build/run.log"; then
  echo "pass"
else
  echo "FAIL  $(grep -m1 -e '^ERROR' -e '%Error' "$build/run.log" || echo "exit $status")"
  exit 1
fi
