#!/usr/bin/env bash
# Run one check, and accept its failure only where tb/pending lists it
# Usage: scripts/run_listed.sh KEY COMMAND [ARGS...]
set -u

key=$1
shift
pending=tb/pending

echo "check $key: $*"
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  echo "check $key: PASS"
  if grep -qE "^$key[[:space:]]" "$pending" 2>/dev/null; then
    echo "check $key: passes but is still listed in $pending; remove the row"
    exit 1
  fi
  exit 0
fi

# Show the listed reason, or fail
row=$(grep -E "^$key[[:space:]]" "$pending" 2>/dev/null)
if [ -n "$row" ]; then
  echo "check $key: FAIL (exit $status), listed miss: $row"
  exit 0
fi
echo "check $key: FAIL (exit $status), not listed in $pending"
exit 1
