# ------------------------------------------------------------------------------
# third_operands.sby - proof of the Q2 / 3 operands at their issue
# ------------------------------------------------------------------------------
# The block-hold proof takes the two products of Q2 / 3 from the multipliers
# as they reach acc0. Here every issue of MA_THIRD with MB_Q2_HIGH or
# MB_Q2_LOW, on either multiplier and with every port of the datapath free,
# must load 5592405 and Q2[31:24] or Q2[23:1] of the issuing cycle, and the
# high product must leave the multiplier as Q2[31:24] * 5592405. The low
# product is checked for all 2^23 values by tb/mult24_third_tb.sv. Task
# third_wrong selects 5592404 and must fail.

[tasks]
rule
third_wrong

[options]
# A bad input runs as a bounded check alone. Beside the induction it once
# ended in a solver error as the induction wrote its trace.
rule: mode prove
third_wrong: mode bmc
depth 3
timeout 600
rule: expect pass
third_wrong: expect fail

[engines]
smtbmc yices

[script]
# The clock gate of edge_diff is left as a black box, since the ungated copy
# loads edge_diff on the gate's enable.
read_slang --top clock_gate clock_gate.sv kit_boxes.sv
blackbox clock_gate
rule: read_slang --top dpll_datapath dpll_mult24.sv dpll_accumulator.sv dpll_datapath.sv third_operands_check.sv third_operands_bind.sv
third_wrong: read_slang --top dpll_datapath dpll_mult24.sv dpll_accumulator.sv dpll_datapath_third_wrong.sv third_operands_check.sv third_operands_bind.sv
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
third_operands_check.sv
third_operands_bind.sv
../../build/formal/cases/dpll_datapath_third_wrong.sv
../../build/formal/rtl/clock_gate.sv
../../build/formal/rtl/dpll_mult24.sv
../../build/formal/rtl/dpll_accumulator.sv
../../build/formal/rtl/dpll_datapath.sv
