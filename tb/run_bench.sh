#!/bin/sh
# ============================================================================
# run_bench.sh - build the testbench with Verilator and run it
# ============================================================================
# Usage: tb/run_bench.sh [run ...]   from the repository root; no run: every
# run of the case folder. CASES=folder/ reads the run data from that folder
# instead of tests/cases/. RTL=folder/ builds the RTL of that folder and
# BENCH_BUILD=folder builds there. BENCH_JOBS sets Verilator's jobs (4).

set -e
build=${BENCH_BUILD:-build/verif/bench}
rtl=${RTL:-rtl/}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
cases=${CASES:-tests/cases/}
runs=$*
if [ -z "$runs" ]; then
    runs=$(ls "$cases" 2>/dev/null | sed -n 's/\.stim\.hex$//p')
    [ -n "$runs" ] || { echo "run_bench.sh: no runs in $cases"; exit 1; }
fi

mkdir -p $build
verilator --binary --timing -j ${BENCH_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module troyes_dpll_tb -Mdir $build \
    tb/troyes_dpll_tb.sv tb/gate_edge_check.sv ${rtl%/}/*.sv \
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
