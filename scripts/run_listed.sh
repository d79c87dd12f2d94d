#!/usr/bin/env bash
# ============================================================================
# run_listed.sh
# Runs an own check, honouring its pending row
# ============================================================================
# Usage: run_listed.sh KEY COMMAND...
#
# A failing check whose KEY stands in signoff/pending is reported as a listed
# miss and does not stop the caller. A listed check that passes fails, so
# that its row is removed.
set -uo pipefail

key=$1
shift
pending=${PENDING_FILE:-signoff/pending}

reason=""
if [ -f "$pending" ]; then
  reason=$(awk -v key="$key" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending")
fi

"$@"
status=$?

if [ "$status" -eq 0 ] && [ -n "$reason" ]; then
  echo "CHECK $key: passed but is listed in $pending; remove its row"
  exit 1
elif [ "$status" -eq 0 ]; then
  echo "CHECK $key: passed"
elif [ -n "$reason" ]; then
  echo "CHECK $key: failed (exit $status), listed miss: $reason"
else
  echo "CHECK $key: failed (exit $status)"
  exit "$status"
fi
