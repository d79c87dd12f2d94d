#!/usr/bin/env bash
# ============================================================================
# run_fault_mutants.sh
# Runs the fault bench on copies of mutated RTL
# ============================================================================
# Usage: run_fault_mutants.sh WORK_DIR FILE_LIST PERIOD_NS COMMAND...
# COMMAND names the file list as FILE_LIST, which each mutant replaces.
set -uo pipefail

work_dir=$1
file_list=$2
period_ns=$3
shift 3
mkdir -p "$work_dir"

# Name, source, line, text and its replacement, after the sign-off survivors
mutants=(
  "address_bit2@rtl/bank/mfe_sram_1p512x64.sv@39@(bist_address)@(bist_address ^ 9'h004)"
  "address_bit4@rtl/bank/mfe_sram_1p512x64.sv@39@(bist_address)@(bist_address ^ 9'h010)"
  "first_macro_bit1@rtl/bank/mfe_bank_bist.sv@188@3'(m);@3'(m) \\& 3'b101;"
  "fail_never_set@rtl/bank/mfe_bank_bist.sv@202@(|failing)@1'b0"
  "fail_never_cleared@rtl/bank/mfe_bank_bist.sv@198@start_request & bist_select & ~bist_busy@1'b0"
)

failed=0
printf '%-20s %-6s\n' "mutant" "result"
for entry in "${mutants[@]}"; do
  IFS='@' read -r name source line text replacement <<< "$entry"
  copy="$work_dir/$name/$(basename "$source")"
  mkdir -p "$work_dir/$name"
  sed "${line}s#${text}#${replacement}#" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "$name: no match for '$text' at $source:$line"
    failed=1
    continue
  fi
  sed "s#^${source}\$#${copy}#" "$file_list" > "$work_dir/$name/files.f"

  command=()
  for word in "$@"; do
    [ "$word" = FILE_LIST ] && word="$work_dir/$name/files.f"
    command+=("$word")
  done
  log="$work_dir/$name/run.log"
  "${command[@]}" +test=bist_fault +period_ns="$period_ns" > "$log" 2>&1

  # A mutant is caught when the bench reports a failure
  result=CAUGHT
  if ! grep -q '^BENCH FAIL' "$log"; then
    result=MISSED
    failed=1
  fi
  printf '%-20s %-6s\n' "$name" "$result"
  grep -m1 '^BENCH FAIL' "$log" | sed 's/^/    /'
done
exit $failed
