#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# schedule_late.sh - schedule check on late and missing offsets
# ------------------------------------------------------------------------------
# Usage: tests/cases/schedule_late.sh [FLOW_DIR]
# Runs the schedule check on a routed layout three times: with one derived
# file missing, with the SRAMs scheduled on time at the slow corner
# (skew_schedule_late.csv), and with fast-corner targets on time
# (schedule_offsets_fast_late.csv). Passes only if the check rejects each.

set -euo pipefail

flow_dir=${1:-build/troyes_dpll_eco}
cases=tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

spefs=()
for corner in slow typical fast; do
    spefs+=(--spef "$corner=$flow_dir/parasitics/final_$corner/$corner.spef")
done

run_check() {
    local name=$1
    shift
    local status=0
    python3 scripts/check_schedule.py --def "$flow_dir/6_final.def" "${spefs[@]}" "$@" \
        > "$work/$name.txt" 2>&1 || status=$?
    grep -E 'MISS' "$work/$name.txt" || true
    if [ "$status" -ne 1 ]; then
        echo "schedule_late: the check gave $status on $name, not 1"
        exit 1
    fi
}

# Missing derived file
run_check missing --schedule constraints/skew_schedule.csv \
    --derived "slow=$flow_dir/4_cts_offsets_slow.csv" \
    --derived "typical=$flow_dir/4_cts_offsets_typical.csv" \
    --derived "fast=$work/none.csv"
grep -q 'MISS cannot read: fast: derived offsets' "$work/missing.txt" || {
    echo "schedule_late: no miss for the missing fast offsets"
    exit 1
}

# Late slow schedule and late fast targets
run_check late --schedule "$cases/skew_schedule_late.csv" \
    --derived "slow=$flow_dir/4_cts_offsets_slow.csv" \
    --derived "typical=$flow_dir/4_cts_offsets_typical.csv" \
    --derived "fast=$cases/schedule_offsets_fast_late.csv"
slow_misses=$(grep -cE '^slow +sram_\S+ .*MISS .*derived off schedule' "$work/late.txt" || true)
fast_misses=$(grep -cE '^fast +\S+ .*MISS routed off target' "$work/late.txt" || true)
if [ "$slow_misses" -ne 8 ] || [ "$fast_misses" -ne 9 ]; then
    echo "schedule_late: $slow_misses of 8 slow SRAM rows and $fast_misses of 9 fast rows missed"
    exit 1
fi
echo "schedule_late: the check rejects the missing file, the late schedule and the late fast targets"
