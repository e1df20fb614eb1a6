#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# view_flat_bad.sh - view check on bad flat slack tables
# ------------------------------------------------------------------------------
# Usage: tests/cases/view_flat_bad.sh FLOW_DIR SIGNOFF_OUT
# Runs the view check on the top figures of FLOW_DIR/view_check three times:
# with the fast flat table missing, with ref_fine[0]'s slow setup 100 ps
# better than sign-off's, and with its slow hold line removed. Passes only
# if the check names each fault.

set -euo pipefail

flow_dir=$1
signoff=$2
check_dir=$flow_dir/view_check
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_check() {
    local name=$1
    local status=0
    python3 scripts/view_check.py --signoff "$signoff" --def "$flow_dir/6_final.def" \
        --ports "slow=$check_dir/view_ports_slow.tsv" --flat "slow=$work/view_flat_slow.tsv" \
        --ports "typical=$check_dir/view_ports_typical.tsv" --flat "typical=$check_dir/view_flat_typical.tsv" \
        --ports "fast=$check_dir/view_ports_fast.tsv" --flat "fast=$work/view_flat_fast.tsv" \
        > "$work/$name.txt" 2>&1 || status=$?
    if [ "$status" -ne 1 ]; then
        echo "view_flat_bad: the check gave $status on $name, not 1"
        exit 1
    fi
}

# Missing fast table
cp "$check_dir/view_flat_slow.tsv" "$work/view_flat_slow.tsv"
run_check missing
grep -q 'cannot compare: .*view_flat_fast.tsv not found' "$work/missing.txt" || {
    echo "view_flat_bad: no error for the missing fast table"
    exit 1
}

# Optimistic and missing slow figures
cp "$check_dir/view_flat_fast.tsv" "$work/view_flat_fast.tsv"
awk -F '\t' 'BEGIN { OFS = "\t" }
    $2 == "ref_fine[0]" && $3 == "setup" { $4 = sprintf("%.6f", $4 + 0.100) }
    !($2 == "ref_fine[0]" && $3 == "hold") { print }' \
    "$check_dir/view_flat_slow.tsv" > "$work/view_flat_slow.tsv"
run_check bad
grep -E 'MISS slow: ref_fine\[0\]' "$work/bad.txt" || true
grep -qE 'MISS slow: ref_fine\[0\] setup: flat .* from sign-off' "$work/bad.txt" || {
    echo "view_flat_bad: no miss for the optimistic flat setup"
    exit 1
}
grep -qE 'MISS slow: ref_fine\[0\] hold: no flat slack' "$work/bad.txt" || {
    echo "view_flat_bad: no miss for the missing flat hold"
    exit 1
}
echo "view_flat_bad: the check rejects the missing table, the optimistic figure and the missing line"
