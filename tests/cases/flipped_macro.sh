#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# flipped_macro.sh - floorplan check on a layout with u_chan_state flipped
# ------------------------------------------------------------------------------
# Usage: tests/cases/flipped_macro.sh [FLOW_DIR] [START_DEF]
# Writes a copy of the placed DEF in which u_chan_state stands FS instead of
# N, its pins facing the core edge, and passes only if the check rejects it.

set -euo pipefail

flow_dir=${1:-build/troyes_dpll_eco}
start_def=${2:-build/releases/1v0/build/troyes_dpll/1_floorplan.def}
bad_dir=$(mktemp -d)
trap 'rm -rf "$bad_dir"' EXIT

sed -E 's/^( *- u_chan_state\.u_macro [A-Za-z0-9_]+ \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) N ;/\1 FS ;/' \
    "$flow_dir/3_place.def" > "$bad_dir/flipped.def"
if cmp -s "$flow_dir/3_place.def" "$bad_dir/flipped.def"; then
    echo "flipped_macro: u_chan_state not found in $flow_dir/3_place.def"
    exit 1
fi

status=0
python3 scripts/check_floorplan.py --settings flow/settings.tcl --start "$start_def" \
    --floorplan "$flow_dir/1_floorplan.def" --placed "$bad_dir/flipped.def" > "$bad_dir/report.txt" || status=$?
grep MISS "$bad_dir/report.txt" || true
if [ "$status" -ne 1 ]; then
    echo "flipped_macro: the check gave $status on a flipped macro, not 1"
    exit 1
fi
echo "flipped_macro: the check rejects the flipped macro"
