#!/bin/bash
# the sign-off function checks need the RTL alone, so both levels' run
# beside the layout, on three threads each while the flow takes eight. the
# mutant check (over an hour a level) and the top's routing are left to
# make signoff
cd "$(dirname "$0")/.." || exit 1

levels="client_partition skeena_map"
cores=${SIGNOFF_FUNCTION_CORES:-3}
mkdir -p build/signoff
rm -f build/signoff/*.ci.rc

(
  for level in $levels; do
    (
      signoff run "signoff/$level.toml" --only lock,design,bench,coverage -j "$cores" \
        --out "build/signoff/$level.ci" > "build/signoff/$level.ci.log" 2>&1
      echo $? > "build/signoff/$level.ci.rc"
    ) &
  done
  wait
) &
function_checks=$!

start=$(date +%s)
if ! make all; then
  echo "ci: the layout failed"
  pkill -TERM -P "$function_checks" 2>/dev/null
  wait
  exit 1
fi
echo "ci: layout took $(( $(date +%s) - start )) s"

wait "$function_checks"
echo "ci: layout and function checks took $(( $(date +%s) - start )) s"
CI_FUNCTION_DONE=1 bash scripts/ci_checks.sh
