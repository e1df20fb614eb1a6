#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eqcheck.sh - eqcheck of the placed netlist against the RTL
# ------------------------------------------------------------------------------
# Usage: tools/eqcheck.sh WORK_DIR NETLIST STAGES_DIR RTL_FILES...
# Settings from the environment: DESIGN_TOP, FLOW_HOME, PDK_ROOT, THREADS, EQ_WALL_S.

set -euo pipefail

work_dir=$1
netlist=$2
stages=$3
shift 3
rtl_files=("$@")

top=${DESIGN_TOP:-troyes_dpll}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
for size in 256x64 256x48 256x32; do
    macro_libs+=("$sram_views/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done

# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/stages"
mkdir -p "$work_dir/in"
cp -r "$stages" "$work_dir/in/stages"

# reference without the scan outputs
lib_words=(--lib "$cell_lib")
for lib in "${macro_libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work_dir/in/findings.txt" -o "$work_dir/in/ref.v" "${rtl_files[@]}"

# An x of the RTL (a read past the end of a vector, say) lets any value of
# the netlist pass, as the reference's findings ask; they are printed.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work_dir/in/findings.txt"; then
    golden_x=dont_care
fi

# placed netlist without the scan outputs
python3 "$(dirname "$0")/drop_port.py" scan_out "$netlist" "$work_dir/in/placed.v"

# clocks: every clock port of the design
clocks="sys_clk, scan_clk"
for n in $(seq 0 15); do
    clocks="$clocks, 'ref_clk[$n]'"
done

libs="'$cell_lib'"
for lib in "${macro_libs[@]}"; do
    libs="$libs, '$lib'"
done

cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: ${EQ_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work_dir"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"
exit $status
