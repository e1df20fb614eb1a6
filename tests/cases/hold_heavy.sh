#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# hold_heavy.sh - area check on a layout full of hold cells
# ------------------------------------------------------------------------------
# Usage: tests/cases/hold_heavy.sh [FLOW_DIR]
# Writes a copy of the routed DEF in which every synthesized gate carries a
# hold cell's name, and passes only if the area check rejects it.

set -euo pipefail

flow_dir=${1:-build/troyes_dpll_eco}
bad_dir=$(mktemp -d)
trap 'rm -rf "$bad_dir"' EXIT

awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0}
     inside && $1 == "-" && $2 ~ /^_[0-9]+_$/ {gsub(/_/, "", $2); $2 = "hold" $2}
     {print}' "$flow_dir/6_final.def" > "$bad_dir/hold_heavy.def"
if cmp -s "$flow_dir/6_final.def" "$bad_dir/hold_heavy.def"; then
    echo "hold_heavy: no synthesized gate found in $flow_dir/6_final.def"
    exit 1
fi

status=0
python3 scripts/check_utilization.py --settings flow/settings.tcl \
    --def "$bad_dir/hold_heavy.def" > "$bad_dir/report.txt" || status=$?
cat "$bad_dir/report.txt"
if [ "$status" -ne 1 ]; then
    echo "hold_heavy: the check gave $status on a layout full of hold cells, not 1"
    exit 1
fi
echo "hold_heavy: the check rejects the layout"
