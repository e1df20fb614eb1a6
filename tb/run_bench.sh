#!/bin/sh
# ============================================================================
# run_bench.sh - build the testbench with Verilator and run it
# ============================================================================
# Usage: tb/run_bench.sh [run ...]   from the repository root; no run: all.
# CASES=folder/ reads the run data from that folder instead of tests/cases/.

set -e
build=build/verif/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
runs=${*:-"workload registers switch holdover monitor saturation finecode rates gains_access averager reset_sys reset_cfg"}

mkdir -p $build
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module troyes_dpll_tb -Mdir $build \
    tb/troyes_dpll_tb.sv rtl/*.sv \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $udp $cells > $build/build.log 2>&1 || { tail -20 $build/build.log; exit 1; }

status=0
for run in $runs; do
    start=$(date +%s.%N)
    $build/Vtroyes_dpll_tb +test=$run ${CASES:+"+cases=$CASES"} +period_ns=7.518 > $build/$run.log 2>&1 || true
    end=$(date +%s.%N)
    # Verilator prints its own report after the bench's last line
    if grep -q "^BENCH PASS$" $build/$run.log && ! grep -q "BENCH FAIL" $build/$run.log; then
        last="BENCH PASS"
    else
        status=1
        last=$(grep -m1 "BENCH FAIL" $build/$run.log || tail -1 $build/$run.log)
    fi
    printf "%-13s %6.2f s  %s\n" $run $(echo "$end - $start" | bc) "$last"
done
exit $status
