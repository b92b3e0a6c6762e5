#!/bin/bash
# usage: checks/sessions.sh CHECK REPORT LOG_FOLDER CORNER:MODE...
# runs checks/CHECK.tcl once for each corner and mode, in the layout tool
# that CHECK_RUN names, and fails if any session does
check=$1
report=$2
logs=$3
shift 3

mkdir -p "$(dirname "$report")" "$logs"
rm -f "$report"
status=0
for session in "$@"; do
  corner=${session%:*}
  mode=${session#*:}
  log=$logs/check_${check}_${corner}_${mode}.log
  CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_REPORT=$report $CHECK_RUN "checks/$check.tcl" > "$log" 2>&1
  code=$?
  if [ "$code" -ne 0 ]; then
    status=1
  fi
  # a missed target ends a session with 3, anything else is a crash
  if [ "$code" -ne 0 ] && [ "$code" -ne 3 ]; then
    echo "$LEVEL $check at $corner in $mode: the session stopped with exit code $code, see $log: FAIL" >> "$report"
  fi
done

cat "$report"
exit $status
