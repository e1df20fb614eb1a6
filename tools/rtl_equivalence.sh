#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# rtl_equivalence.sh - eqcheck of one RTL against another, register by register
# ------------------------------------------------------------------------------
# Usage: tools/rtl_equivalence.sh WORK_DIR GOLDEN_RTL_DIR CANDIDATE_RTL_DIR
# Settings from the environment: DESIGN_TOP, DESIGN_JSON, FLOW_HOME, PDK_ROOT,
# THREADS, EQ_WALL_S.
#
# Both RTL folders are read with the file names of design.json (each file
# taken from its folder by its base name). eqcheck reads a word-level
# reference only as its golden, so the golden RTL is written as a gatesyn
# reference and the candidate RTL is synthesized by tools/synth.tcl (into
# WORK_DIR/synth, with its stages as hints). The job is that of
# tools/eqcheck.sh: the test inputs at their functional values (test_mode
# 0, scan_en 0), every clock port listed, mode replace (each power-up of the
# candidate acts as one of the golden), the candidate's registers paired
# with the golden's through the hints and proved by induction over the
# pairs, the clock gates proved as cells and the SRAM macros compared at
# their pins. Glitches and crossings between clocks are not judged
# (control_rule off). The claim is on the candidate's synthesized netlist;
# make equivalence proves the layout's netlist against the candidate RTL
# the same way. Only exit 0 passes.

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 WORK_DIR GOLDEN_RTL_DIR CANDIDATE_RTL_DIR" >&2
    exit 4
fi

work_dir=$1
golden_dir=$2
candidate_dir=$3

top=${DESIGN_TOP:-troyes_dpll}
design_json=${DESIGN_JSON:-design.json}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram_views=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
cell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_libs=()
for size in 256x64 256x48 256x32; do
    macro_libs+=("$sram_views/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done
for lib in "$cell_lib" "${macro_libs[@]}"; do
    [ -f "$lib" ] || { echo "rtl_equivalence: no library $lib" >&2; exit 4; }
done

# the RTL's file names, in the order of the design description
mapfile -t names < <(python3 -c "import json, os, sys; [print(os.path.basename(f)) for f in json.load(open(sys.argv[1]))['files']]" "$design_json")
[ ${#names[@]} -gt 0 ] || { echo "rtl_equivalence: $design_json lists no files" >&2; exit 4; }

# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
golden_dir=$(realpath "$golden_dir")
candidate_dir=$(realpath "$candidate_dir")
rm -rf "$work_dir/in"
mkdir -p "$work_dir/in"

lib_words=(--lib "$cell_lib")
for lib in "${macro_libs[@]}"; do
    lib_words+=(--lib "$lib")
done

files_of() {
    local dir=$1 name
    for name in "${names[@]}"; do
        [ -f "$dir/$name" ] || { echo "rtl_equivalence: $dir has no $name" >&2; return 4; }
        echo "$dir/$name"
    done
}
golden_files=$(files_of "$golden_dir") || exit 4
candidate_files=$(files_of "$candidate_dir") || exit 4

# golden: the reference of the golden RTL
mkdir -p "$work_dir/in/golden"
gatesyn ref --top "$top" "${lib_words[@]}" --findings "$work_dir/in/golden/findings.txt" \
    -o "$work_dir/in/golden/ref.v" $golden_files > "$work_dir/in/golden/ref.log" 2>&1 \
    || { tail -n 20 "$work_dir/in/golden/ref.log"; exit 4; }

# candidate: the candidate RTL through the project's synthesis
synth_dir=$work_dir/synth
DESIGN_TOP=$top SYNTH_DIR=$synth_dir SYNTH_SDC=${SYNTH_SDC:-constraints/${top}_func.sdc} \
    RTL_FILES="$(echo $candidate_files)" THREADS=${THREADS:-4} \
    gatesyn tools/synth.tcl > "$work_dir/synth.log" 2>&1 \
    || { tail -n 20 "$work_dir/synth.log"; exit 4; }
mkdir -p "$work_dir/in/candidate"
cp "$synth_dir/$top.v" "$work_dir/in/candidate/net.v"
rm -rf "$work_dir/in/stages"
cp -r "$synth_dir/stages" "$work_dir/in/stages"

# An x of the golden RTL (a read past the end of a vector, say) lets any
# value of the candidate pass, as the reference's findings ask; they are
# printed.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work_dir/in/golden/findings.txt"; then
    golden_x=dont_care
fi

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
  - ['in/golden/ref.v', 'in/golden/ref.v.boxes']
  - ['in/candidate/net.v', 'in/golden/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {test_mode: 0, scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQ_WALL_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work_dir"
status=0
eqcheck --config job.yaml || status=$?
echo "rtl_equivalence: eqcheck exit $status ($golden_dir against $candidate_dir)"
exit $status
