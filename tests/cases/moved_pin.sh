#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# moved_pin.sh - layout comparison with one pin a track off
# ------------------------------------------------------------------------------
# Usage: tests/cases/moved_pin.sh [FLOW_DIR]
# Writes a copy of the placed DEF in which alarm stands one track (0.48 um)
# east of its place, and passes only if the comparison rejects it.

set -euo pipefail

flow_dir=${1:-build/troyes_dpll_eco}
bad_dir=$(mktemp -d)
trap 'rm -rf "$bad_dir"' EXIT

awk '/^    - alarm \+ NET alarm / { pin = 1 }
     pin && /\+ PLACED \(/ { $4 = $4 + 480; pin = 0; print "        " $0; next }
     { print }' "$flow_dir/3_place.def" > "$bad_dir/moved.def"
if cmp -s "$flow_dir/3_place.def" "$bad_dir/moved.def"; then
    echo "moved_pin: alarm not found in $flow_dir/3_place.def"
    exit 1
fi

status=0
python3 scripts/layout_diff.py "$flow_dir/3_place.def" "$bad_dir/moved.def" > "$bad_dir/report.txt" || status=$?
grep -E "DIFFERS|^pin |FAIL" "$bad_dir/report.txt" || true
if [ "$status" -ne 1 ]; then
    echo "moved_pin: the comparison gave $status on a moved pin, not 1"
    exit 1
fi
echo "moved_pin: the comparison rejects the moved pin"
