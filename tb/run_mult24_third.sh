#!/bin/sh
# ============================================================================
# run_mult24_third.sh - build and run the Q2 / 3 multiplier testbench
# ============================================================================
# Usage: tb/run_mult24_third.sh [MULT24_FILE]   from the repository root.
# MULT24_FILE defaults to rtl/dpll_mult24.sv. THIRD_BUILD sets the build
# folder (build/verif/mult24_third) and THREADS Verilator's jobs (2).

set -e
source=${1:-rtl/dpll_mult24.sv}
build=${THIRD_BUILD:-build/verif/mult24_third}
threads=${THREADS:-2}

[ -f "$source" ] || { echo "run_mult24_third.sh: no file $source"; exit 1; }
mkdir -p $build
verilator --binary --timing -j $threads -O3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module mult24_third_tb -Mdir $build \
    tb/mult24_third_tb.sv "$source" > $build/build.log 2>&1 || { tail -20 $build/build.log; exit 1; }

start=$(date +%s)
$build/Vmult24_third_tb > $build/run.log 2>&1 || true
end=$(date +%s)
cat $build/run.log | grep -v "^- " || true
echo "run_mult24_third.sh: $source, $((end - start)) s"
grep -q "^MULT24 THIRD PASS" $build/run.log
