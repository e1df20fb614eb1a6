#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_x_sim.sh - four-state reset simulation of a netlist in poppy
# ------------------------------------------------------------------------------
# Usage: tools/reset_x_sim.sh NETLIST WORK_DIR [PLUSARG ...]
# Settings from the environment: PDK_ROOT, SIM_SEED, SIM_THREADS, SIM_WALL_S.

set -euo pipefail

netlist=$1
work_dir=$2
shift 2

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=$(dirname "$0")/../tests/reset_x_tb.sv
seed=${SIM_SEED:-1}

mkdir -p "$work_dir"
files=$work_dir/files.f
log=$work_dir/reset_x.log
{
    realpath "$bench"
    realpath "$netlist"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for size in 256x64 256x48 256x32; do
        echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
} > "$files"
while read -r source; do
    [ -f "$source" ] || { echo "FAIL reset X simulation: missing $source"; exit 2; }
done < "$files"

# The netlist starts from X: no specify blocks, no register initialization.
start=$(date +%s)
status=0
timeout "${SIM_WALL_S:-1800}" poppy sim -f "$files" -nospecify -DFUNCTIONAL --top reset_x_tb \
    --seed "$seed" --threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

grep -E '^(cycle .* is |unknown samples)' "$log" | head -n 10 || true
if [ $status -eq 0 ] && grep -q '^RESET X PASS' "$log"; then
    echo "PASS reset X simulation of $netlist, seed $seed ($elapsed s): $(grep '^RESET X PASS' "$log" | cut -d: -f2-)"
    exit 0
fi
grep -E 'RESET X FAIL|ERROR|rror:' "$log" | head -n 10 || true
echo "FAIL reset X simulation of $netlist, seed $seed, exit $status ($elapsed s), see $log"
exit 1
