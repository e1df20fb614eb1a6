#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# gate_edge_mutants.sh - written clock gates on the inverted clock
# ------------------------------------------------------------------------------
# Usage: tests/cases/gate_edge_mutants.sh   from the repository root
# Each mutant is applied to its own copy of the RTL under build/, and the
# script passes only if the run named beside it fails with the gate's name in
# BENCH FAIL.

set -euo pipefail

work=build/verif/gate_edge
cases=${CASES:-tests/cases/release_1v5/}
status=0

# A parameter of the wrapper inverts the clock at the cell's CLK pin, as
# sign-off's mutant does, and each mutant passes it to one instance.
invert_parameter=(clock_gate.sv
    "s/module clock_gate (/module clock_gate #(parameter bit INVERT = 1'b0) (/"
    clock_gate.sv
    "s/\.CLK  (clk)/.CLK  (INVERT ? ~clk : clk)/")

# bad_rtl NAME GATE RUN FILE EXPRESSION [FILE EXPRESSION ...]
bad_rtl() {
    local name=$1 gate=$2 run=$3 folder=$work/$1
    shift 3
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    while [ $# -gt 0 ]; do
        cp "$folder/rtl/$1" "$folder/before.sv"
        sed -i -z "$2" "$folder/rtl/$1"
        if cmp -s "$folder/before.sv" "$folder/rtl/$1"; then
            echo "gate_edge_mutants: $name: nothing changed in rtl/$1"
            exit 1
        fi
        shift 2
    done

    local result
    result=$(RTL=$folder/rtl/ BENCH_BUILD=$folder/obj CASES=$cases tb/run_bench.sh $run) || true
    if ! echo "$result" | grep -q "BENCH FAIL"; then
        echo "gate_edge_mutants: $name: $run does not fail: $result"
        status=1
    elif ! echo "$result" | grep -qF "gated clock of troyes_dpll_tb.dut.$gate rises"; then
        echo "gate_edge_mutants: $name: $run fails without naming $gate: $result"
        status=1
    else
        echo "gate_edge_mutants: $name: $run fails: $(echo "$result" | grep -o 'BENCH FAIL.*')"
    fi
}

# Mutant 10 of sign-off's draw for release 1.3: the bank loads half a cycle
# early and its readers take it a cycle later, so no port word differs. The
# gate stays closed while input 10 is disabled and its outputs are zero, so
# the run must enable the input.
bad_rtl ref10_output_gate g_ref[10].u_ref.u_output_gate.u_cell averager "${invert_parameter[@]}" \
    dpll_phase_detector.sv \
    "s/module dpll_phase_detector (/module dpll_phase_detector #(parameter bit GATE_INVERT = 1'b0) (/" \
    dpll_phase_detector.sv \
    "s/clock_gate u_output_gate (/clock_gate #(.INVERT(GATE_INVERT)) u_output_gate (/" \
    troyes_dpll.sv \
    "s/dpll_phase_detector u_ref (/dpll_phase_detector #(.GATE_INVERT(n == 10)) u_ref (/"

# The synthesizer port's last word of channel 7
bad_rtl channel7_word_gate u_synth_port.g_last_word[7].u_word_gate.u_cell registers \
    "${invert_parameter[@]}" \
    dpll_synth_port.sv \
    "s/clock_gate u_word_gate (/clock_gate #(.INVERT(c == 7)) u_word_gate (/"

# The frequency monitor's good and idle counts
bad_rtl monitor_count_gate u_freq_monitor.u_count_gate.u_cell registers "${invert_parameter[@]}" \
    dpll_freq_monitor.sv \
    "s/clock_gate u_count_gate (/clock_gate #(.INVERT(1'b1)) u_count_gate (/"

exit $status
