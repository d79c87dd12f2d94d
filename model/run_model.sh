#!/bin/sh
# ============================================================================
# run_model.sh
# Generate, compile and run one Murphi model
# ============================================================================

set -eu

name=$1
source=$2
build=$3
threads=$4
limit=$5
shift 5

command -v rumur >/dev/null || { echo "$name: FAIL, rumur is not installed"; exit 1; }
[ -f "$source" ] || { echo "$name: FAIL, $source is missing"; exit 1; }
mkdir -p "$build"

# constants
model="$build/$name.m"
cp "$source" "$model"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $key *: *[0-9]*;/  $key : $value;/" "$model"
  grep -Eq "^  $key : $value;" "$model" || { echo "$name: FAIL, constant $key not found"; exit 1; }
done

# verifier
rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$model"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# run
log="$build/$name.log"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tr -s ' \t' ' ' || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, timed out after $limit s"
  exit 1
fi
if [ "$status" -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$summary" ]; then
  echo "$name: PASS,$summary ($seconds s wall)"
  exit 0
fi

echo "$name: FAIL,$summary ($seconds s wall)"
grep -A3 'error trace for the error' "$log" || tail -n 20 "$log"
grep -E '^(Rule|Startstate) ' "$log" || true
exit 1
