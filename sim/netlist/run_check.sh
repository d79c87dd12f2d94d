#!/usr/bin/env bash
# ============================================================================
# run_check.sh
# Runs one netlist simulation and judges its log
# ============================================================================
# Usage: run_check.sh NAME TAG pass|fail LOG COMMAND...
set -uo pipefail

name=$1
tag=$2
expect=$3
log=$4
shift 4
limit=${NETLIST_TIME_LIMIT:-1800}

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# The bench ends with "TAG PASS" or "TAG FAIL: ...". A crash, a compile
# error, a missing verdict or a time-out is never a pass.
verdicts=$(grep -cE "^$tag (PASS|FAIL)" "$log")
verdict=$(grep -E "^$tag (PASS|FAIL)" "$log" | tail -1)
errors=$(grep -c '^ERROR' "$log")

if [ "$status" -eq 124 ]; then
  outcome="timed out after $limit s"
elif [ "$verdicts" -ne 1 ]; then
  outcome="no verdict from the bench (exit $status)"
elif [ "$status" -eq 0 ] && [ "$verdict" = "$tag PASS" ] && [ "$errors" -eq 0 ]; then
  outcome=passed
elif [[ "$verdict" == "$tag FAIL"* ]] && [ "$errors" -gt 0 ]; then
  outcome=failed
else
  outcome="inconsistent verdict '$verdict' with $errors errors (exit $status)"
fi

if [ "$expect" = pass ] && [ "$outcome" = passed ]; then
  sed -n 's/^NOTE /    /p' "$log"
  echo "$name PASS ($seconds s)"
  exit 0
fi
# A broken input counts only when the bench itself reports the failure
if [ "$expect" = fail ] && [ "$outcome" = failed ]; then
  grep '^ERROR' "$log" | head -3 | sed 's/^/    /'
  echo "$name PASS (the broken input failed the check, $seconds s)"
  exit 0
fi

if [ "$outcome" = passed ]; then
  echo "$name FAIL (the check passed a broken input, $seconds s, log $log)"
else
  grep -E '^ERROR|error' "$log" | head -10 | sed 's/^/    /'
  echo "$name FAIL ($outcome, $seconds s, log $log)"
fi
exit 1
