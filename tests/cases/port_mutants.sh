#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# port_mutants.sh - one-line RTL faults that a bench run must fail
# ------------------------------------------------------------------------------
# Usage: tests/cases/port_mutants.sh   from the repository root
# Each fault is applied to its own copy of the RTL under build/, and the
# script passes only if the run named beside it fails on a frequency word.

set -euo pipefail

work=build/verif/port_mutants
cases=${CASES:-tests/cases/release_1v5/}
status=0

# bad_rtl NAME RUN FILE EXPRESSION
bad_rtl() {
    local name=$1 run=$2 file=$3 expression=$4 folder=$work/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    sed -i "$expression" "$folder/rtl/$file"
    if cmp -s "rtl/$file" "$folder/rtl/$file"; then
        echo "port_mutants: $name: nothing changed in rtl/$file"
        exit 1
    fi

    local result
    result=$(RTL=$folder/rtl/ BENCH_BUILD=$folder/obj CASES=$cases tb/run_bench.sh $run) || true
    if echo "$result" | grep -q "BENCH FAIL channel [0-9]* frame [0-9]*: word"; then
        echo "port_mutants: $name: $run fails: $(echo "$result" | grep -o 'BENCH FAIL.*')"
    else
        echo "port_mutants: $name: $run does not fail on a word: $result"
        status=1
    fi
}

# The build-out test of a channel on its secondary compares the stored input
# with three of the four bits of the secondary's number, so every update on
# an input from 8 to 15 builds out again and the loop never tracks it.
bad_rtl secondary_three_bits switch_upper dpll_sequencer.sv \
    "/slot_stored_input != (primary_ok/s/slot_cfg\[11:8\]));/slot_cfg[10:8]));/"

exit $status
