#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# dense_floorplan.sh - floorplan check with the placer's density lowered
# ------------------------------------------------------------------------------
# Usage: tests/cases/dense_floorplan.sh [FLOW_DIR] [START_DEF]
# Runs the check with a copy of the settings whose place_density is 0.58, so
# that the floorplan's utilization leaves too little room for the tree and
# repair, and passes only if the check rejects it.

set -euo pipefail

flow_dir=${1:-build/troyes_dpll_eco}
start_def=${2:-build/releases/1v0/build/troyes_dpll/1_floorplan.def}
bad_dir=$(mktemp -d)
trap 'rm -rf "$bad_dir"' EXIT

sed -E 's/^set place_density +0\.62/set place_density    0.58/' flow/settings.tcl > "$bad_dir/settings.tcl"
if cmp -s flow/settings.tcl "$bad_dir/settings.tcl"; then
    echo "dense_floorplan: place_density 0.62 not found in flow/settings.tcl"
    exit 1
fi

status=0
python3 scripts/check_floorplan.py --settings "$bad_dir/settings.tcl" --start "$start_def" \
    --floorplan "$flow_dir/1_floorplan.def" --placed "$flow_dir/3_place.def" > "$bad_dir/report.txt" || status=$?
grep MISS "$bad_dir/report.txt" || true
if [ "$status" -ne 1 ] || ! grep -q "^MISS  utilization at the floorplan" "$bad_dir/report.txt"; then
    echo "dense_floorplan: the check gave $status with a density of 0.58, not 1 on the utilization"
    exit 1
fi
echo "dense_floorplan: the check rejects the floorplan under a density of 0.58"
