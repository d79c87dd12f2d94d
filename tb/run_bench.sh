#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Runs every testbench entry and judges its log
# ============================================================================
# Usage: run_bench.sh LOG_DIR RUNS_FILE PERIOD_NS COMMAND...
set -uo pipefail

log_dir=$1
runs_file=$2
period_ns=$3
shift 3
mkdir -p "$log_dir"

[ -s "$runs_file" ] || { echo "no runs in $runs_file"; exit 1; }

failed=0
total_start=$(date +%s.%N)
printf '%-26s %-6s %8s\n' "run" "result" "seconds"
while read -r arguments; do
  case "$arguments" in ""|"#"*) continue ;; esac
  name=$(echo "$arguments" | tr -d '+' | tr ' ' ',')
  log="$log_dir/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$@" $arguments +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(awk -v end="$(date +%s.%N)" -v begin="$start" 'BEGIN { print end - begin }')

  # Pass only on exit 0, a last line of BENCH PASS and no failure message.
  # The simulator's own closing report after the finish is not the bench's.
  last_line=$(awk '/^- (.*: Verilog \$finish|S i m u l a t i o n)/ { exit } { line = $0 } END { print line }' "$log")
  result=PASS
  if [ "$status" -ne 0 ] || [ "$last_line" != "BENCH PASS" ] \
     || grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"; then
    result=FAIL
    failed=1
  fi
  printf '%-26s %-6s %8.2f\n' "$name" "$result" "$seconds"
  grep -E '^FIGURE|BENCH FAIL' "$log" | sed 's/^/    /'
done < "$runs_file"
printf '%-26s %-6s %8.2f\n' "all" "$([ $failed -eq 0 ] && echo PASS || echo FAIL)" \
  "$(awk -v end="$(date +%s.%N)" -v begin="$total_start" 'BEGIN { print end - begin }')"
exit $failed
