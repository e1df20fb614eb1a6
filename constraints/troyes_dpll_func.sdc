# ------------------------------------------------------------------------------
# troyes_dpll_func.sdc - functional mode constraints
# ------------------------------------------------------------------------------

set sys_period  7.500
set cfg_period  15.000
set ref_period  6.400
set ref_count   16

# ------------------------------------------------------------------------------
# sys_clk
# ------------------------------------------------------------------------------

create_clock -name sys_clk -period $sys_period [get_ports sys_clk]

# ------------------------------------------------------------------------------
# cfg_clk and its forwarded copy cfg_clk_o
# ------------------------------------------------------------------------------

# Generated clock on an inner pin: the divider register in dpll_clock_reset is
# followed by a clock buffer cell, and cfg_clk stands on that buffer's output
# so that the tree builder never sees a clock on the register's own output.
set cfg_clock_buffer [get_pins -of_objects [get_cells *u_cfg_clock_buffer.u_cell] -filter "direction == output"]
create_generated_clock -name cfg_clk -source [get_ports sys_clk] -divide_by 2 $cfg_clock_buffer

# Generated clock on the forwarded port, the reference of the AXI budgets.
create_generated_clock -name cfg_clk_o -source $cfg_clock_buffer -master_clock cfg_clk \
    -divide_by 1 [get_ports cfg_clk_o]

# ------------------------------------------------------------------------------
# ref_clk0 .. ref_clk15
# ------------------------------------------------------------------------------

for {set n 0} {$n < $ref_count} {incr n} {
    create_clock -name ref_clk$n -period $ref_period [get_ports "ref_clk\[$n\]"]
}

# ------------------------------------------------------------------------------
# Uncertainty and propagation
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Case analysis: the clock muxes at every domain root pass the functional clock.
set_case_analysis 0 [get_ports test_mode]

# Case analysis: scan flops and clock gates take functional data.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# AXI4-Lite slave, counted from the forwarded clock
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set cfg_out [at_mean_arrival cfg_clk_o]
set_input_delay  {*}$cfg_out -max 7.500 $axi_inputs
set_input_delay  {*}$cfg_out -min 0.000 $axi_inputs
set_output_delay {*}$cfg_out -max 7.500 $axi_outputs
set_output_delay {*}$cfg_out -min 0.000 $axi_outputs

# Synthesizer and alarm
set sys_mean [at_mean_arrival sys_clk]
set synth_outputs [get_ports {synth_freq_word[*] synth_channel[*] synth_valid}]
set_output_delay {*}$sys_mean -max 2.600 $synth_outputs
set_output_delay {*}$sys_mean -min 0.000 $synth_outputs
set_input_delay  {*}$sys_mean -max 3.000 [get_ports {synth_status[*]}]
set_input_delay  {*}$sys_mean -min 0.000 [get_ports {synth_status[*]}]
set_output_delay {*}$sys_mean -max 3.800 [get_ports alarm]
set_output_delay {*}$sys_mean -min 0.000 [get_ports alarm]

# Fine codes. Each code is valid from 2.0 ns before the ref_clk[n] edge that
# samples it to that edge, so it changes up to 2.0 ns before the end of the
# reference period launched by the previous edge, and not before that edge.
set fine_setup 2.000
for {set n 0} {$n < $ref_count} {incr n} {
    set fine_bits {}
    for {set bit [expr {6 * $n}]} {$bit < 6 * $n + 6} {incr bit} {
        lappend fine_bits [get_ports "ref_fine\[$bit\]"]
    }
    set ref_mean [at_mean_arrival ref_clk$n]
    set_input_delay {*}$ref_mean -max [expr {$ref_period - $fine_setup}] $fine_bits
    set_input_delay {*}$ref_mean -min 0.000 $fine_bits
}

# Scan ports: scan_in reaches only the scan inputs, unused while scan_en is
# low, and the first chain starts on a falling-edge sampler, so it gets an
# early 1 ns. Every chain ends on a sys_clk register, which scan_out shows;
# nothing outside samples it here.
set_input_delay  {*}$sys_mean -max 1.000 [get_ports {scan_in[*]}]
set_input_delay  {*}$sys_mean -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$sys_mean -max 3.750 [get_ports {scan_out[*]}]
set_output_delay {*}$sys_mean -min 0.000 [get_ports {scan_out[*]}]

# Resets, synchronized inside the block
set_input_delay {*}$sys_mean 0.000 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] 0.000 [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous to every clock and pass reset
# synchronizers, so they get one sys_clk period as a bound and no hold check.
set_max_delay $sys_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# Asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ------------------------------------------------------------------------------
# Reference crossings: toggle window
# ------------------------------------------------------------------------------

set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]

# The divided edge reaches both samplers, half a sys_clk cycle apart, 0 to
# 1.6 ns after the reference edge, counted with both clock latencies and
# with the samplers' setup and hold. Each sampler takes a window of 32 fine
# codes, whose toggles then span 3.75 + 1.6 ns of the 7.5 ns cycle, so at
# the default FINE_SPLIT every code stays 1.05 ns from its sampler's edges.
set_max_delay 1.600 -from $toggles -to $samplers

# Lower edge of the same window. The margin above holds for a toggle as
# fast as the sampler's hold, so the bound needs to be no higher.
set_min_delay 0.000 -from $toggles -to $samplers

# ------------------------------------------------------------------------------
# Reference crossings: held data and controls
# ------------------------------------------------------------------------------

set toggle_names [lmap cell $toggles {get_full_name $cell}]
for {set n 0} {$n < $ref_count} {incr n} {
    set held {}
    foreach register [all_registers -clock ref_clk$n] {
        if {[get_full_name $register] ni $toggle_names} {
            lappend held $register
        }
    }

    # Fine code, edge count and timestamp data are held for a whole divided
    # period (at least six sys_clk cycles) and read only after the toggle has
    # passed its synchronizer, so one sys_clk period bounds their skew.
    set_max_delay $sys_period -ignore_clock_latency -from $held -to [get_clocks {sys_clk cfg_clk}]

    # Held data is qualified by the synchronized toggle, so it has no hold relation.
    set_false_path -hold -from $held -to [get_clocks {sys_clk cfg_clk}]

    # The divide ratio is held in sys_clk and loads only while its input is
    # disabled, and the enable is the domain's reset, so both change only
    # while the domain is held in reset, and one ref_clk period bounds them.
    set_max_delay $ref_period -ignore_clock_latency -from [get_clocks {sys_clk cfg_clk}] -to [get_clocks ref_clk$n]

    # Ratio and enable are static while the reference domain runs.
    set_false_path -hold -from [get_clocks {sys_clk cfg_clk}] -to [get_clocks ref_clk$n]
}

# ------------------------------------------------------------------------------
# Scan lockup latches
# ------------------------------------------------------------------------------

# The stitch puts a lockup latch wherever a chain passes from one clock root
# to another; until then the list is empty.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
    # A lockup latch reaches only the scan input of the next root's first
    # flop, which nothing reads while scan_en is low, so one ref_clk period
    # bounds these crossings in this mode.
    set_max_delay $ref_period -ignore_clock_latency -from $lockups

    # The same scan inputs have no hold relation while scan_en is low.
    set_false_path -hold -from $lockups
}

# ------------------------------------------------------------------------------
# Scan inputs of scan flops
# ------------------------------------------------------------------------------

# This mode stores no flop's scan input, so the hold check between registers
# and an SCD pin is removed here alone; scan shift keeps it at its own
# margin, and the scan_in ports keep theirs. Proof: every flop is the kit's
# scan flop, whose next state is SCE & SCD | !SCE & D, and every SCE is on
# scan_en, which case analysis holds at 0 here. The kit checks SCD hold with
# no condition on SCE, and repairing those checks at this mode's hold margin
# put 650 delay cells on the chains (run 041). Before the scan swap there is
# no scan flop. scripts/check_scan_enable.py proves the SCE part on the placed
# netlist (make test) and on the routed one (make signoff): every SCE reaches
# scan_en through buffers and inverter pairs alone.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SCD"]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
