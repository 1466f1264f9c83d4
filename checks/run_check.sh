#!/bin/sh
# ============================================================================
# run_check.sh : one check under a time limit, with its log and verdict
# ============================================================================

# Usage: run_check.sh LOG NAME SECONDS COMMAND...
log=$1
name=$2
limit=$3
shift 3
mkdir -p "$(dirname "$log")"

timeout "$limit" "$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|  )' "$log"

# A check passes only with exit code 0, a PASS line and no FAIL line.
if [ $status -eq 124 ]; then
  echo "FAIL $name: no result after $limit s, see $log"
  exit 1
fi
if [ $status -ne 0 ]; then
  if ! grep -q '^FAIL' "$log"; then
    grep -E '^(Error|Traceback|[A-Za-z]*Error)' "$log" | head -n 5
    echo "FAIL $name: stopped with exit code $status, see $log"
  fi
  exit 1
fi
if grep -q '^FAIL' "$log" || ! grep -q '^PASS' "$log"; then
  echo "FAIL $name: exit code 0 without a clean verdict, see $log"
  exit 1
fi
exit 0
