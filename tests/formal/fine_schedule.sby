# ------------------------------------------------------------------------------
# fine_schedule.sby - proof that fine checks meet no load or write
# ------------------------------------------------------------------------------
# The fine saturation proof assumes that no row loads a fine word from the
# estimator memory or writes f's fine word from an accumulator while a fine
# check is in its microinstruction. Here the sequencer, with every port
# free, must hold to that. Task row_7 checks f's fine word in row 7, where
# fine22 arrives from the memory, and task row_14 in row 14, where row 13's
# sum is written to it, and both must fail.

[tasks]
rule
row_7
row_14

[options]
# A bad input runs as a bounded check alone. Beside the induction it once
# ended in a solver error as the induction wrote its trace.
rule: mode prove
row_7: mode bmc
row_14: mode bmc
timeout 600
rule: depth 8
row_7: depth 8
row_14: depth 16
rule: expect pass
row_7: expect fail
row_14: expect fail

# Induction closes after 8 cycles. The bad inputs fail 7 and 14 cycles after
# the reset.

[engines]
smtbmc yices

[script]
read_slang --top clock_gate clock_gate.sv kit_boxes.sv
blackbox clock_gate
rule: read_slang -Wno-undefined-param-override --top dpll_sequencer dpll_sequencer.sv fine_schedule_check.sv fine_schedule_bind.sv
row_7: read_slang -Wno-undefined-param-override --top dpll_sequencer dpll_sequencer_fine_row_7.sv fine_schedule_check.sv fine_schedule_bind.sv
row_14: read_slang -Wno-undefined-param-override --top dpll_sequencer dpll_sequencer_fine_row_14.sv fine_schedule_check.sv fine_schedule_bind.sv
prep -top dpll_sequencer
flatten
cutpoint -blackbox

# Channel status banks run on gated clocks, so their registers are cut too.
cutpoint w:g_status*.mode_bits w:g_status*.input_bits w:g_status*.valid_bit w:g_status*.second_bit w:g_status*.alarm_bit

# An x that techmap leaves, such as a shift out of range, may take any value.
memory_map
opt_clean
techmap
opt -fast
setundef -anyseq
opt_clean

[files]
kit_boxes.sv
fine_schedule_check.sv
fine_schedule_bind.sv
../../build/formal/cases/dpll_sequencer_fine_row_7.sv
../../build/formal/cases/dpll_sequencer_fine_row_14.sv
../../build/formal/rtl/clock_gate.sv
../../build/formal/rtl/dpll_sequencer.sv
