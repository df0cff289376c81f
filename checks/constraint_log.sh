#!/bin/sh
# Fails if a flow log shows a constraint that matched nothing, or if a log
# is missing.
# Usage: checks/constraint_log.sh LOG...

if [ $# -eq 0 ]; then
  echo "constraint_log: no log given" >&2
  exit 2
fi

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "constraint_log: FAIL $log is missing or empty" >&2
    status=1
    continue
  fi
  # OpenSTA warns, and goes on, when a name matches no object.
  if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)' "$log"; then
    echo "constraint_log: FAIL $log has constraints that match nothing" >&2
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "constraint_log: PASS $# logs"
fi
exit $status
