#!/bin/sh
# ------------------------------------------------------------------------------
# endpoints_shifted.sh - flow endpoints 40 ps off, for compare_timing.py
# ------------------------------------------------------------------------------
# Usage: tests/cases/endpoints_shifted.sh FLOW_DIR SIGNOFF_OUT
# Copies the flow's endpoint reports with every slack 40 ps better and
# expects scripts/compare_timing.py to reject them.
set -eu
flow=$1
signoff=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for corner in slow fast; do
    awk -F '\t' 'BEGIN { OFS = "\t" } { $4 = sprintf("%.4f", $4 + 0.040); print }' \
        "$flow/6_final_${corner}_endpoints.tsv" > "$work/6_final_${corner}_endpoints.tsv"
done
if python3 scripts/compare_timing.py --flow "$work" --signoff "$signoff" > "$work/out.txt"; then
    echo "compare_timing.py passed endpoints 40 ps off"
    exit 1
fi
tail -n 1 "$work/out.txt"
echo "compare_timing.py rejected endpoints 40 ps off, as it must"
