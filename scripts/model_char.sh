#!/bin/bash
# ============================================================================
# model_char.sh
# One timing model of the block, with its tables from the open timer
# ============================================================================
# Usage: model_char.sh MODEL_IN SDC NETLIST SPEF WORK MODEL_OUT JOBS LIB...
#
# MODEL_IN is the layout tool's model of one mode and corner, SDC the
# hand-off constraints of the same mode and corner, LIB the Liberty that
# sign-off times the netlist with. The plan's table columns are swept in
# JOBS sessions of the open timer side by side (model_char.tcl), and
# model_char.py writes MODEL_OUT from their figures.

set -o pipefail
if [ $# -lt 8 ]; then
    sed -n '6,14p' "$0"
    exit 2
fi
model_in=$1 sdc=$2 netlist=$3 spef=$4 work=$5 model_out=$6 jobs=$7
shift 7
libs="$*"
STA=${STA:-sta}

for file in "$model_in" "$sdc" "$netlist" "$spef" $libs; do
    [ -s "$file" ] || { echo "model_char: FAIL input: $file is missing or empty"; exit 2; }
done
rm -rf "$work" && mkdir -p "$work" || exit 2

python3 scripts/model_char.py plan "$model_in" "$sdc" "$work/figures.plan" || exit 2
columns=$(python3 scripts/model_char.py columns "$work/figures.plan") || exit 2

export CHAR_TOP=kittiwake_mfe CHAR_LIBS="$libs" CHAR_NETLIST="$netlist" CHAR_SDC="$sdc" \
       CHAR_SPEF="$spef" CHAR_PLAN="$work/figures.plan"
seq 0 $((columns - 1)) | xargs -P "$jobs" -I{} sh -c \
    "CHAR_COLUMN={} CHAR_OUT=$work/column{}.txt $STA -no_splash -threads 2 -exit scripts/model_char.tcl \
       > $work/column{}.log 2>&1 || { tail -3 $work/column{}.log; exit 255; }" || {
    echo "model_char: FAIL a column session of $model_out"
    exit 2
}
for column in $(seq 0 $((columns - 1))); do
    grep -q "^model_char: column $column," "$work/column$column.log" \
        || { echo "model_char: FAIL column $column did not end"; exit 2; }
    cat "$work/column$column.txt"
done > "$work/figures" || exit 2

python3 scripts/model_char.py fill "$model_in" "$sdc" "$work/figures" "$model_out"
