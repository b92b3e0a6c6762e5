#!/bin/bash
# runs from the project's root, after the flow has placed both levels
cd "$(dirname "$0")/.." || exit 1

levels="client_partition skeena_map"
cores=${SIGNOFF_CORES:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
passed=0
open=0
failed=0
failures=()

# signoff reads signoff/pending itself, so a run that fails is a failure here
check() {
  local key=$1
  shift
  echo "== $key: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$key")
  fi
}

# an own check that fails stays open while signoff/pending lists its key
own_check() {
  local key=$1
  shift
  echo "== $key: $*"
  if "$@"; then
    passed=$((passed + 1))
  elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "open: signoff/pending lists $key"
    open=$((open + 1))
  else
    failed=$((failed + 1))
    failures+=("$key")
  fi
}

# lock
check lock signoff lock

# constraints and taps, on the placed design where there is one. the early runs
# go on in the background while the other checks run, since the top takes
# about twelve minutes
mkdir -p build/signoff
for level in $levels; do
  early=build/$level/final.def
  if [ ! -f "$early" ]; then
    early=build/$level/place.def
  fi
  if [ ! -f "$early" ]; then
    early=build/$level/synth.v
  fi
  rm -f "build/signoff/$level.ci_early.rc"
  (
    signoff run "signoff/$level.toml" --early "$early" -j "$cores" --out "build/signoff/$level.ci_early" \
      > "build/signoff/$level.ci_early.log" 2>&1
    echo $? > "build/signoff/$level.ci_early.rc"
  ) &
done

# a level that routes is held to its routing, macros, supplies and slack,
# with what signoff/pending lists left open, and to its constraints by the
# early run on its routed DEF. at the top, sign-off's timing group takes about
# 90 minutes and its grid check over an hour, so where the top is routed its
# slack comes from the flow's own final report
declare -A layout_groups=(
  [client_partition]=routing,slack,macros,grid
  [skeena_map]=routing,macros,grid
)
routed=()
for level in $levels; do
  if [ -f "build/$level/final.def" ]; then
    routed+=("$level")
    rm -f "build/signoff/$level.ci_layout.rc"
    (
      signoff run "signoff/$level.toml" --only "${layout_groups[$level]}" -j "$cores" \
        --out "build/signoff/$level.ci_layout" > "build/signoff/$level.ci_layout.log" 2>&1
      echo $? > "build/signoff/$level.ci_layout.rc"
    ) &
  fi
done

# sources, bench and coverage, run beside the layout by scripts/ci.sh
function_result() {
  cat "build/signoff/$1.ci.log"
  [ "$(cat "build/signoff/$1.ci.rc" 2>/dev/null)" = 0 ]
}

for level in $levels; do
  if [ -n "${CI_FUNCTION_DONE:-}" ]; then
    check "bench/$level" function_result "$level"
  else
    check "bench/$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage -j "$cores" \
      --out "build/signoff/$level.ci"
  fi
done

# corner runs of the bench, outside sign-off's set of twelve runs in 40 s;
# every run of the list must print its verdict, and every verdict must pass
BENCH_BUILD=build/bench_corners bash tests/run_bench.sh --corners > build/corner_runs.txt 2>&1
cat build/corner_runs.txt
corner_count=$(bash -c 'source <(sed -n "s/^corners=/corners=/p" tests/run_bench.sh); echo ${#corners[@]}')
check corner_runs bash -c "grep -q ', 0 failed\$' build/corner_runs.txt && \
  [ \$(grep -c -e ' pass\$' build/corner_runs.txt) -eq $corner_count ]"

# reference model
check model python3 -m pytest -q model

# floorplan and scan targets
cell_lefs=()
for vt in R L SL; do
  cell_lefs+=(--lef "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
own_check floorplan/client_partition python3 scripts/check_floorplan.py --level client_partition \
  --def build/client_partition/final.def --settings flow/client_partition.tcl "${cell_lefs[@]}"
own_check floorplan/skeena_map python3 scripts/check_floorplan.py --level skeena_map \
  --def build/skeena_map/place.def --settings flow/skeena_map.tcl "${cell_lefs[@]}" \
  --lef "$platform/lef/fakeregfile_128x64.lef" --lef build/client_partition/abstract/client_partition.lef
check floorplan/tests python3 -m pytest -q -p no:cacheprovider tests

# the flow's final slack at each corner and the router's last report
routed_stage() {
  sed -n "s/^$1_ROUTED = //p" Makefile
}
for level in "${routed[@]}"; do
  own_check "routed/$level" python3 scripts/check_routed.py --level "$level" \
    --final-log "build/$level/logs/final.log" --drc "build/$level/reports/$(routed_stage "$level")_drc_final.rpt"
done

# own checks of the final layout, on each level that routes
check checks/selftest make --no-print-directory checks-selftest
for level in "${routed[@]}"; do
  for name in clocks clock_slew hold_typical hold_buffers slvt utilization; do
    own_check "$name/$level" make --no-print-directory "$level-check-$name"
  done
done
if [ "${#routed[@]}" -eq 2 ]; then
  own_check flat/skeena_map make --no-print-directory check-flat
fi

# early runs
wait

early_result() {
  cat "build/signoff/$1.ci_early.log"
  [ "$(cat "build/signoff/$1.ci_early.rc" 2>/dev/null)" = 0 ]
}

for level in $levels; do
  check "early/$level" early_result "$level"
done

# equivalence of each level's last netlist with its RTL
check equiv/selftest make -s equiv-selftest
check equiv/selftest_top make -s skeena_map-equiv-selftest
for level in $levels; do
  check "equiv/$level" make -s "$level-equiv"
done

layout_result() {
  cat "build/signoff/$1.ci_layout.log"
  [ "$(cat "build/signoff/$1.ci_layout.rc" 2>/dev/null)" = 0 ]
}

for level in "${routed[@]}"; do
  check "layout/$level" layout_result "$level"
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "open: $open"
echo "ci_checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
