# ------------------------------------------------------------------------------
# settings.tcl - layout settings of troyes_dpll by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and files
# ------------------------------------------------------------------------------

set design       troyes_dpll
set flow_dir     $::env(FLOW_DIR)
set netlist      $::env(SYNTH_NETLIST)
set func_sdc     constraints/troyes_dpll_func.sdc
set shift_sdc    constraints/troyes_dpll_scan_shift.sdc
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Standard-cell views as sign-off reads them, from the flow platform's copy of
# the kit, and the kit's own SRAM views: the platform's copy of the SRAM
# Liberty gives A_DOUT a load limit of 6.4e-14 pF, a farad value in a
# picofarad file, where the kit's own gives 0.064 pF.
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef     $platform/lef/sg13g2_tech.lef
set cell_lef     $platform/lef/sg13g2_stdcell.lef
set cell_lib     $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_names  {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs   [lmap name $macro_names {format %s/lef/%s.lef $sram_views $name}]
set macro_libs   [lmap name $macro_names {format %s/lib/%s_slow_1p08V_125C.lib $sram_views $name}]

set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization      0.52          ;# cells and macros over the core less the keep-out
set aspect           1.6           ;# die width over height
set keepout_width    0.25          ;# share of W, north-east corner
set keepout_height   [expr {1.0 / 3.0}]
set keepout_guard    2.0           ;# blockages reach this far out, so rail ends stay clear
set site             CoreSite
set site_width       0.48
set row_height       3.78
set die_margin       {0.96 0.84}   ;# core inside the die, on the track grid, so rails stay inside

# Planned name and RTL instance of every memory
set macro_instances {
    u_chan_state   u_chan_state
    u_estimator    u_estimator
    u_gains        u_gains
    u_monitor      u_monitor
    u_history0     g_history[0].u_history
    u_history1     g_history[1].u_history
    u_history2     g_history[2].u_history
    u_history3     g_history[3].u_history
}

set macro_margin     10.0          ;# macro edge to core edge
set macro_halo       30.0          ;# kept free of cells round every macro
set history_back     10.0          ;# between the pinless edges of histories 2 and 3
set east_strip       100.0         ;# synthesizer port registers east of histories 2 and 3
set history_channel  [expr {171.0 / 1312.0}]   ;# under history 3, share of H
set west_window_top  [expr {450.0 / 1312.0}]   ;# top of the reference pins, share of H

set pin_layer_h      Metal3
set pin_layer_v      Metal2
set track_layers     {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch    0.48
set track_y_pitch    0.42

# Wire capacitance against the extraction rules by timing corner, as sign-off
# reads it; a session with one library view has the corner "default" at slow.
set rc_capacitance_scale {slow 1.12 typical 1.00 fast 0.88 default 1.12}

# Library names of each corner: standard cells, then SRAMs
set corner_libraries {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C   typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}

# Scan twins of the kit's flops
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width       0.44
set m5_width         1.6           ;# mid-row, clear of the rails' via stacks
set m5_pitch         [expr {14 * $row_height}]
set m5_offset        [expr {7.5 * $row_height}]
set tm1_width        5.0
set tm1_pitch        50.0
set tm1_offset       20.0          ;# VDD at 20 and 70 um, VSS at 45 and 95 um over u_monitor
set macro_m5_width   2.0
set macro_m5_pitch   20.0

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# The synthesizer port is held in the strip between the history pair's halo
# and its east pins, up to u_gains' halo (um). A box in front of u_gains
# kept the gains read registers from their pins and strung up to 18 buffers
# on the read data (run 042).
#   unit        cells              pins       boxes (x0 y0 x1 y1)
set interface_units {
    synthesizer {u_synth_port.*}   {synth_*}  {{2249 161 2329 806}}
}

set place_density    0.62
set signal_layers    Metal2-Metal5
set scan_chains      8
set scan_row_band    40.0          ;# height of the serpentine bands that order a chain
set lockup_cell      sg13g2_dllrq_1
set tie_high_cell    sg13g2_tiehi
set sync_first_stage *.first_stage*  ;# first register of every sync_cell
set port_buffer      sg13g2_buf_4

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_cluster_size 8             ;# the kit's fanout limit, clocks included
set cts_buffer_distance 1200.0       ;# trunk a buffer drives; 400 left 0.5 ns of repeaters (runs 023, 024)
# Leaves of size 16 drove eight registers at four times the internal power
# of size 4, and took 19.1 of 57.8 mW on the 1.2 workload (run 041). The
# root keeps size 16; below it the tree is built from sizes 2 to 8.
set cts_buffers      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer  sg13g2_buf_16
set cts_tree_buffer  sg13g2_buf_8
set cts_sink_buffer  sg13g2_buf_4
set cts_max_skew     0.200
set cts_max_slew     0.070         ;# slow corner; the libraries' 0.084 left 202 pins over 60 ps at typical (run 041)
# A gated bank of eight or fewer takes one leaf cell, by the half perimeter
# of its registers in um: size 4 alone left 1,735 clock pins over 60 ps at
# typical (run 041). A wider bank gets a tree.
set cts_bank_cells   {80 sg13g2_buf_4 200 sg13g2_buf_8}
set cts_wide_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# reference trees and wide banks
set cts_wide_slew    0.060         ;# slow corner; 0.070 left 61.6 ps at typical in a wide bank (run 041)
set sram_clock_pin   A_CLK
set sram_tap_buffer  sg13g2_buf_16
set hold_margin      0.120         ;# into the SRAMs' inputs, held everywhere; 0.100 left 0.117 ns (run 041)
set shift_hold_margin 0.050
set ref_delay_buffer sg13g2_buf_2
set ref_stage_delay  0.100         ;# first guess, slow corner
set ref_latency_offset 0.065       ;# toggle register against its samplers; 0.050 left 0.114 ns of hold (run 041)
set shift_feed_stages 3            ;# buffers before each reference mux's scan_clk input
set skew_schedule    constraints/skew_schedule.csv
set tap_route_shift  0.000         ;# routed offsets against those at placement, slow corner

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# Share of each layer's tracks held back from the global router: one less
# the fill that detailed routing reached, with no violation, in the fullest
# 0.1% of gcells, with the rails, macro obstructions and pin access that it
# met there (run 021, scripts/route_usage.py: Metal2 0.93, Metal3 0.83,
# Metal4 1.14, Metal5 0.87), to the nearest twentieth, with a twentieth
# kept on every layer.
set route_adjustments {Metal2 0.05 Metal3 0.15 Metal4 0.05 Metal5 0.15}
set route_cap_margin  20
set eco_setup_margin  0.150         ;# routing the ECO's changes lost 0.142 ns on repaired paths (run 023)
set route_slew_margin 10
set antenna_cell     sg13g2_antennanp
set antenna_margin   30
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
