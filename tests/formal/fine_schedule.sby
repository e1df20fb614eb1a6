# ------------------------------------------------------------------------------
# fine_schedule.sby - proof that no fine check meets a load or write of its word
# ------------------------------------------------------------------------------
# The fine saturation proof assumes that no row loads a fine word from the
# estimator memory or writes f's fine word from an accumulator while a fine
# check is in its microinstruction. Here the sequencer, with every port
# free, must hold to that. Task row_7 checks f's fine word in row 7, where
# row 6's sum is written to it and word 12 arrives from the memory, and must
# fail.

[tasks]
rule
row_7

[options]
mode prove
depth 8
timeout 600
rule: expect pass
row_7: expect fail

[engines]
smtbmc yices

[script]
read_slang --top clock_gate clock_gate.sv kit_boxes.sv
blackbox clock_gate
rule: read_slang -Wno-undefined-param-override --top dpll_sequencer dpll_sequencer.sv fine_schedule_check.sv fine_schedule_bind.sv
row_7: read_slang -Wno-undefined-param-override --top dpll_sequencer dpll_sequencer_fine_row_7.sv fine_schedule_check.sv fine_schedule_bind.sv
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
../../build/formal/rtl/clock_gate.sv
../../build/formal/rtl/dpll_sequencer.sv
