# ------------------------------------------------------------------------------
# block_hold.sby - proof of the (f, d) block hold decision
# ------------------------------------------------------------------------------
# No bench run reaches the hold, so the decision is proved instead. The check
# forms X11, X12 and X22 from the P11, P12, P22, fine words, Q1 and Q2 that
# the step sums read, and every write that waits for the step, the step's
# fine words among them, must open exactly when the step is due and all
# three words lie within 2^47 - 1. The memories are black boxes, so the words
# take every value. The two products of Q2 / 3 are taken as they reach the
# accumulators, since a proof of them against Q2 * 5592405 did not finish. Task x12_open takes an X12 of -2^47 as within
# range, which the design holds, and must fail.

[tasks]
rule
x12_open

[options]
rule: mode prove
x12_open: mode bmc
timeout 1800
rule: expect pass
x12_open: expect fail
rule: depth 16
x12_open: depth 32
x12_open: skip 20

# pdr had not closed the proof of the running sums after seven minutes.
# Each sum is asserted from the cycle it lands until its last reader, so
# that induction closes within 16 cycles. The bad input needs only the base
# case, which reaches the step writes of rows 24 to 26 from the reset, and
# it fails 25 cycles after the reset. Its first 20 cycles are not checked,
# since no step write comes earlier.
[engines]
smtbmc yices

[script]
# Everything outside the sequencer and the datapath becomes a black box, so
# that its outputs, the memories' read data and the resets among them, take
# any value in any cycle.
read_slang --top dpll_clock_reset --top dpll_phase_detector --top dpll_freq_monitor --top dpll_axi_slave --top dpll_registers --top dpll_synth_port --top dpll_time_counter --top sram_256x64 --top sram_256x48 --top sram_256x32 --top clock_gate clock_buffer.sv clock_gate.sv clock_mux.sv sync_cell.sv reset_sync.sv sram_256x64.sv sram_256x48.sv sram_256x32.sv dpll_clock_reset.sv dpll_time_counter.sv dpll_phase_detector.sv dpll_freq_monitor.sv dpll_axi_slave.sv dpll_registers.sv dpll_synth_port.sv kit_boxes.sv
blackbox dpll_clock_reset dpll_phase_detector dpll_freq_monitor dpll_axi_slave dpll_registers dpll_synth_port dpll_time_counter sram_256x64 sram_256x48 sram_256x32 clock_gate
rule: read_slang -Wno-undefined-param-override --top troyes_dpll dpll_mult24.sv dpll_accumulator.sv dpll_datapath.sv dpll_sequencer.sv troyes_dpll.sv block_hold_check.sv block_hold_bind.sv
x12_open: read_slang -Wno-undefined-param-override --top troyes_dpll dpll_mult24.sv dpll_accumulator.sv dpll_datapath.sv dpll_sequencer.sv troyes_dpll.sv block_hold_x12_open.sv block_hold_bind.sv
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

# The products are cut too, since the check takes the two products of Q2 / 3
# as they reach the accumulators and no other product enters the step sums.
# With the multipliers in, the induction had not finished after 18 minutes.
cutpoint w:u_datapath.mul0_product w:u_datapath.mul1_product

# An x that techmap leaves, such as a shift out of range, may take any value.
memory_map
opt_clean
techmap
opt -fast
setundef -anyseq
opt_clean

[files]
kit_boxes.sv
block_hold_check.sv
block_hold_bind.sv
../cases/block_hold_x12_open.sv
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
