# ------------------------------------------------------------------------------
# fine_prediction.sby - bounded check of f's prediction against sat80
# ------------------------------------------------------------------------------
# fine_saturation.sby proves each fine check against the running sum that it
# reads. Here the sequencer and the datapath run together from the reset
# through the prediction rows of the first slot, with the memories' read
# data free, and f and its fine word after row 17 must equal
# sat80(f x 2^32 + fine + d) of the words that rows 13 and 15 read. This is
# a bounded check of one slot, not a proof. Task fine_swapped swaps f's all
# ones and 0, and must fail.

[tasks]
rule
fine_swapped

[options]
mode bmc
timeout 600
rule: expect pass
fine_swapped: expect fail

# Row 18 of the first slot is reached in step 18.
depth 19

[engines]
smtbmc yices

[script]
# Everything outside the sequencer, the datapath and its accumulators
# becomes a black box, so that its outputs, the memories' read data and the
# resets among them, take any value in any cycle. The multipliers are cut
# too, since rows 13 and 15 take no product.
read_slang --top dpll_clock_reset --top dpll_phase_detector --top dpll_freq_monitor --top dpll_axi_slave --top dpll_registers --top dpll_synth_port --top dpll_time_counter --top sram_256x64 --top sram_256x48 --top sram_256x32 --top clock_gate --top dpll_mult24 clock_buffer.sv clock_gate.sv clock_mux.sv sync_cell.sv reset_sync.sv sram_256x64.sv sram_256x48.sv sram_256x32.sv dpll_clock_reset.sv dpll_time_counter.sv dpll_phase_detector.sv dpll_freq_monitor.sv dpll_axi_slave.sv dpll_registers.sv dpll_synth_port.sv dpll_mult24.sv kit_boxes.sv
blackbox dpll_clock_reset dpll_phase_detector dpll_freq_monitor dpll_axi_slave dpll_registers dpll_synth_port dpll_time_counter sram_256x64 sram_256x48 sram_256x32 clock_gate dpll_mult24
rule: read_slang -Wno-undefined-param-override --top troyes_dpll dpll_accumulator.sv dpll_datapath.sv dpll_sequencer.sv troyes_dpll.sv fine_prediction_check.sv fine_prediction_bind.sv
fine_swapped: read_slang -Wno-undefined-param-override --top troyes_dpll dpll_accumulator.sv dpll_datapath_fine_swapped.sv dpll_sequencer.sv troyes_dpll.sv fine_prediction_check.sv fine_prediction_bind.sv
prep -top troyes_dpll
flatten

# The sys_clk root is taken from the port, since a clock from a cut point is
# refused.
add -wire unused_sys_clk_root 1
connect -port u_clock_reset sys_clk_root unused_sys_clk_root
connect -set sys_clk_root sys_clk
cutpoint -blackbox

# Channel status banks run on gated clocks, so their registers are cut too.
cutpoint w:u_sequencer.g_status*.mode_bits w:u_sequencer.g_status*.input_bits w:u_sequencer.g_status*.valid_bit w:u_sequencer.g_status*.second_bit w:u_sequencer.g_status*.alarm_bit

# An x that techmap leaves, such as a shift out of range, may take any value.
memory_map
opt_clean
techmap
opt -fast
setundef -anyseq
opt_clean

[files]
kit_boxes.sv
fine_prediction_check.sv
fine_prediction_bind.sv
../../build/formal/cases/dpll_datapath_fine_swapped.sv
../../build/formal/rtl/clock_buffer.sv
../../build/formal/rtl/clock_gate.sv
../../build/formal/rtl/clock_mux.sv
../../build/formal/rtl/sync_cell.sv
../../build/formal/rtl/reset_sync.sv
../../build/formal/rtl/sram_256x64.sv
../../build/formal/rtl/sram_256x48.sv
../../build/formal/rtl/sram_256x32.sv
../../build/formal/rtl/dpll_clock_reset.sv
../../build/formal/rtl/dpll_time_counter.sv
../../build/formal/rtl/dpll_phase_detector.sv
../../build/formal/rtl/dpll_freq_monitor.sv
../../build/formal/rtl/dpll_axi_slave.sv
../../build/formal/rtl/dpll_registers.sv
../../build/formal/rtl/dpll_mult24.sv
../../build/formal/rtl/dpll_accumulator.sv
../../build/formal/rtl/dpll_datapath.sv
../../build/formal/rtl/dpll_sequencer.sv
../../build/formal/rtl/dpll_synth_port.sv
../../build/formal/rtl/troyes_dpll.sv
