#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# survivor_mutants.sh - testbench on RTL with two drawn mutants
# ------------------------------------------------------------------------------
# Usage: tests/cases/survivor_mutants.sh
# Each mutant is applied to its own copy of the RTL, and the script passes
# only if the run named beside it fails.

set -euo pipefail

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
bad_dir=$(mktemp -d)
trap 'rm -rf "$bad_dir"' EXIT
status=0

# bad_rtl NAME RUN FILE EXPRESSION [FILE EXPRESSION ...]
bad_rtl() {
    local name=$1 run=$2
    shift 2
    rm -rf "$bad_dir/rtl" "$bad_dir/obj"
    cp -r rtl "$bad_dir/rtl"
    while [ $# -gt 0 ]; do
        cp "$bad_dir/rtl/$1" "$bad_dir/before.sv"
        sed -i -z "$2" "$bad_dir/rtl/$1"
        if cmp -s "$bad_dir/before.sv" "$bad_dir/rtl/$1"; then
            echo "survivor_mutants: $name: nothing changed in rtl/$1"
            exit 1
        fi
        shift 2
    done

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module troyes_dpll_tb -Mdir "$bad_dir/obj" \
        tb/troyes_dpll_tb.sv "$bad_dir"/rtl/*.sv \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $udp $cells > "$bad_dir/build.log" 2>&1 || { tail -20 "$bad_dir/build.log"; exit 1; }

    "$bad_dir/obj/Vtroyes_dpll_tb" +test=$run +period_ns=7.518 > "$bad_dir/$run.log" 2>&1 || true
    if grep -q "^BENCH FAIL" "$bad_dir/$run.log"; then
        echo "survivor_mutants: $name: $run fails: $(grep -m1 '^BENCH FAIL' "$bad_dir/$run.log")"
    else
        echo "survivor_mutants: $name: $run does not fail"
        status=1
    fi
}

# Draw 2, mutant 5: the estimator memory's enable held at 1, so that test
# mode no longer holds it
bad_rtl "u_estimator macro_enable stuck at 1" reset_cfg troyes_dpll.sv \
    "s/\(u_estimator (\n    \.clk       (sys_clk_root),\n    \.test_mode (\)test_mode),\n    \.men       (est_men)/\11'b0),\n    .men       (1'b1)/"

# Draw 3, mutant 92: bit 14 of input 15's divider count stuck at 0. The
# divider is one module for all sixteen inputs, so a parameter picks input 15.
bad_rtl "input 15 divide_count bit 14 stuck at 0" averager \
    dpll_phase_detector.sv "s/module dpll_phase_detector (/module dpll_phase_detector #(parameter bit STUCK14 = 0) (/" \
    dpll_phase_detector.sv "s/divide_count <= divide_count + 16'd1;/divide_count <= (divide_count + 16'd1) \& ~(16'(STUCK14) << 14);/" \
    troyes_dpll.sv "s/    dpll_phase_detector u_ref (/    dpll_phase_detector #(.STUCK14 (n == 15)) u_ref (/"
exit $status
