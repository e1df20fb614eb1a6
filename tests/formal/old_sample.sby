# ------------------------------------------------------------------------------
# old_sample.sby - proof that old_sample may load in every cycle
# ------------------------------------------------------------------------------
# The mutant's old_sample is a second register that takes the history read
# data in every cycle. Where no reader of old_sample can tell the two apart,
# the mutant and the design run alike. Task row_18 loads it a row early,
# before the read register holds the sample, and must fail.

[tasks]
every_cycle
row_18

[options]
mode prove
timeout 300
every_cycle: expect pass
row_18: expect fail

[engines]
abc pdr

[script]
# Everything outside the sequencer, the datapath and the history memories'
# read registers becomes a black box, so that its outputs, the macros' read
# data and the resets among them, take any value in any cycle.
read_slang --top RM_IHPSG13_1P_256x64_c2_bm_bist --top dpll_clock_reset --top dpll_phase_detector --top dpll_freq_monitor --top dpll_axi_slave --top dpll_registers --top dpll_synth_port --top dpll_time_counter --top sram_256x48 --top sram_256x32 --top clock_gate clock_buffer.sv clock_gate.sv clock_mux.sv sync_cell.sv reset_sync.sv sram_256x48.sv sram_256x32.sv dpll_clock_reset.sv dpll_time_counter.sv dpll_phase_detector.sv dpll_freq_monitor.sv dpll_axi_slave.sv dpll_registers.sv dpll_synth_port.sv kit_boxes.sv
blackbox dpll_clock_reset dpll_phase_detector dpll_freq_monitor dpll_axi_slave dpll_registers dpll_synth_port dpll_time_counter sram_256x48 sram_256x32 clock_gate
every_cycle: read_slang -Wno-undefined-param-override --top troyes_dpll sram_256x64.sv dpll_mult24.sv dpll_accumulator.sv dpll_datapath.sv dpll_sequencer.sv troyes_dpll.sv old_sample_check.sv old_sample_bind.sv
row_18: read_slang -Wno-undefined-param-override --top troyes_dpll sram_256x64.sv dpll_mult24.sv dpll_accumulator.sv dpll_datapath.sv dpll_sequencer.sv troyes_dpll.sv old_sample_check.sv old_sample_row_18.sv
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
old_sample_check.sv
old_sample_bind.sv
../cases/old_sample_row_18.sv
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
