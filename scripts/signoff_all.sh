#!/bin/bash
# every level from its sources to GDS, then sign-off and the own checks;
# each step runs even when an earlier one failed, and any failure fails the whole
cd "$(dirname "$0")/.." || exit 1

failed=()
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if ! "$@"; then
    failed+=("$name")
  fi
}

step flow make client_partition-handoff skeena_map-handoff
step signoff/client_partition signoff run signoff/client_partition.toml --record
step signoff/skeena_map signoff run signoff/skeena_map.toml --record
step checks make --no-print-directory checks
step scan make --no-print-directory scan-shift
step xcheck make --no-print-directory xcheck
step equiv make --no-print-directory equiv

if [ ${#failed[@]} -gt 0 ]; then
  echo "make signoff: failed: ${failed[*]}"
  exit 1
fi
echo "make signoff: every level signed off and every own check passed"
