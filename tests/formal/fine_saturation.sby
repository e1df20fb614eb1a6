# ------------------------------------------------------------------------------
# fine_saturation.sby - proof of the fine words' saturations
# ------------------------------------------------------------------------------
# No bench run saturates f with its fine word, so the fine words' checks are
# proved on the datapath with every port free. Each check must leave its
# fine word all ones when the running sum lies above 2^47 - 1, 0 when it
# lies below -2^47 (below 0 for P11 and P22, and for X11 and X22 at a step),
# and the low field otherwise, and each stage must saturate the word itself
# from the same sum. Task fine_swapped swaps f's all ones and 0, and task sat48_short
# leaves bit 56 out of a stage's 48-bit range test, and both must fail.

[tasks]
rule
fine_swapped
sat48_short

[options]
# A bad input runs as a bounded check alone. Beside the induction it once
# ended in a solver error as the induction wrote its trace.
rule: mode prove
fine_swapped: mode bmc
sat48_short: mode bmc
depth 3
timeout 600
rule: expect pass
fine_swapped: expect fail
sat48_short: expect fail

[engines]
smtbmc yices

[script]
# The clock gate of edge_diff is left as a black box, since the ungated copy
# loads edge_diff on the gate's enable.
read_slang --top clock_gate clock_gate.sv kit_boxes.sv
blackbox clock_gate
rule: read_slang --top dpll_datapath dpll_mult24.sv dpll_accumulator.sv dpll_datapath.sv fine_saturation_check.sv accumulator_format_check.sv fine_saturation_bind.sv
fine_swapped: read_slang --top dpll_datapath dpll_mult24.sv dpll_accumulator.sv dpll_datapath_fine_swapped.sv fine_saturation_check.sv accumulator_format_check.sv fine_saturation_bind.sv
sat48_short: read_slang --top dpll_datapath dpll_mult24.sv dpll_accumulator_sat48_short.sv dpll_datapath.sv fine_saturation_check.sv accumulator_format_check.sv fine_saturation_bind.sv
prep -top dpll_datapath
flatten
cutpoint -blackbox

# An x that techmap leaves, such as a shift out of range, may take any value.
memory_map
opt_clean
techmap
opt -fast
setundef -anyseq
opt_clean

[files]
kit_boxes.sv
fine_saturation_check.sv
accumulator_format_check.sv
fine_saturation_bind.sv
../../build/formal/cases/dpll_datapath_fine_swapped.sv
../../build/formal/cases/dpll_accumulator_sat48_short.sv
../../build/formal/rtl/clock_gate.sv
../../build/formal/rtl/dpll_mult24.sv
../../build/formal/rtl/dpll_accumulator.sv
../../build/formal/rtl/dpll_datapath.sv
