# ------------------------------------------------------------------------------
# troyes_dpll_scan_shift.sdc - scan shift mode constraints
# ------------------------------------------------------------------------------

set scan_period 40.000

# ------------------------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

# Generated clock on the forwarded port: the cfg_clk root mux passes scan_clk
# to cfg_clk_o while test_mode is high.
create_generated_clock -name cfg_clk_o -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk_o]

set_clock_uncertainty -setup 0.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Case analysis: every clock mux at a domain root selects scan_clk.
set_case_analysis 1 [get_ports test_mode]

# Case analysis: scan flops take the chain and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Case analysis: the resets are held released, so shifted data never resets a domain.
set_case_analysis 1 [get_ports rst_n]

# Case analysis: as for rst_n, on the configuration reset.
set_case_analysis 1 [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_mean [at_mean_arrival scan_clk]

# Scan chain ports
set_input_delay  {*}$scan_mean -max 10.000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_mean -min  0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_mean -max 10.000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_mean -min  0.000 [get_ports {scan_out[*]}]

# Functional ports, driven and read by the tester on scan_clk
set functional_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                                  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
                                  synth_status[*] ref_fine[*]}]
set functional_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                                   s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
                                   synth_freq_word[*] synth_channel[*] synth_valid alarm}]
set_input_delay  {*}$scan_mean -max 10.000 $functional_inputs
set_input_delay  {*}$scan_mean -min  0.000 $functional_inputs
set_output_delay {*}$scan_mean -max 10.000 $functional_outputs
set_output_delay {*}$scan_mean -min  0.000 $functional_outputs

# ------------------------------------------------------------------------------
# Functional data pins of scan flops
# ------------------------------------------------------------------------------

# Shift stores no flop's D pin, so the hold check between registers and a
# D pin is removed in this mode alone; ports keep theirs. Proof: every flop
# is the kit's scan flop, whose next state is SCE & SCD | !SCE & D, and
# every SCE is on scan_en, which case analysis holds at 1 here. The kit
# checks D hold with no condition on SCE, and repairing those checks put
# delay cells on func paths (run 021).
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
