#!/bin/sh
# ============================================================================
# run_phase_detector.sh - fine-code sweeps of the phase detector
# ============================================================================
# Usage: tb/run_phase_detector.sh   from the repository root. RTL=folder/
# builds the detector of that folder. SPLIT sets FINE_SPLIT, the first code
# of the rising sampler (9). TOGGLE_NS and OFFSET_NS, each two values, bound
# the toggle delay and the code's offset from the block's sys_clk edge (0 to
# 1.6 ns and +-1.0 ns); every corner runs, and the case of a 0.2 ns toggle
# with codes 0.3 ns late.

set -e
build=${BENCH_BUILD:-build/verif/phase_detector}
rtl=${RTL:-rtl/}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
split=${SPLIT:-9}
toggles=${TOGGLE_NS:-0.0 1.6}
offsets=${OFFSET_NS:--1.0 1.0}

mkdir -p $build
verilator --binary --timing -j ${BENCH_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module phase_detector_tb -Mdir $build \
    tb/phase_detector_tb.sv ${rtl%/}/dpll_phase_detector.sv ${rtl%/}/sync_cell.sv \
    ${rtl%/}/clock_gate.sv $udp $cells > $build/build.log 2>&1 || { tail -20 $build/build.log; exit 1; }

status=0
run() {
    name=toggle_$1_offset_$2
    $build/Vphase_detector_tb +toggle_ns=$1 +offset_ns=$2 +split=$split > $build/$name.log 2>&1 || true
    if grep -q "^PHASE DETECTOR PASS$" $build/$name.log; then
        last="PASS"
    else
        status=1
        last=$(grep -m1 "PHASE DETECTOR FAIL" $build/$name.log || tail -1 $build/$name.log)
    fi
    printf "toggle %4s ns  offset %4s ns  %s\n" $1 $2 "$last"
}

run 0.2 0.3
for toggle in $toggles; do
    for offset in $offsets; do
        run $toggle $offset
    done
done
exit $status
