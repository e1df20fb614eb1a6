#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# no_test_bypass.sh - testbench on RTL without its test-mode bypasses
# ------------------------------------------------------------------------------
# Usage: tests/cases/no_test_bypass.sh
# Builds the testbench twice on a copy of the RTL: once with every reset
# synchronizer keeping its two stages while test_mode is high, and once with
# the cfg_clk root ignoring test_mode. Passes only if the reset_sys and
# reset_cfg runs fail on both.

set -euo pipefail

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
bad_dir=$(mktemp -d)
trap 'rm -rf "$bad_dir"' EXIT
status=0

bad_rtl() {
    local name=$1 file=$2 expression=$3
    rm -rf "$bad_dir/rtl" "$bad_dir/obj"
    cp -r rtl "$bad_dir/rtl"
    sed -i -z "$expression" "$bad_dir/rtl/$file"
    if cmp -s "rtl/$file" "$bad_dir/rtl/$file"; then
        echo "no_test_bypass: $name: nothing changed in rtl/$file"
        exit 1
    fi

    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL --top-module troyes_dpll_tb -Mdir "$bad_dir/obj" \
        tb/troyes_dpll_tb.sv "$bad_dir"/rtl/*.sv \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $udp $cells > "$bad_dir/build.log" 2>&1 || { tail -20 "$bad_dir/build.log"; exit 1; }

    for run in reset_sys reset_cfg; do
        "$bad_dir/obj/Vtroyes_dpll_tb" +test=$run +period_ns=7.518 > "$bad_dir/$run.log" 2>&1 || true
        if grep -q "^BENCH FAIL" "$bad_dir/$run.log"; then
            echo "no_test_bypass: $name: $run fails: $(grep -m1 '^BENCH FAIL' "$bad_dir/$run.log")"
        else
            echo "no_test_bypass: $name: $run does not fail"
            status=1
        fi
    done
}

bad_rtl "reset synchronizers without bypass" reset_sync.sv \
    "s/\.S  (test_mode)/.S  (1'b0)/"
bad_rtl "cfg_clk root without scan_clk" dpll_clock_reset.sv \
    "s/\(u_cfg_clock_mux ([^;]*\.select (\)test_mode)/\11'b0)/"
exit $status
