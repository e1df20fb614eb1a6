# ------------------------------------------------------------------------------
# route.tcl - global route, repair, antennas, fill and detailed route
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/4_cts.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]

# The toggle window is set by the balanced trees. Hold repair's margin,
# meant for the SRAMs, is taken back on the toggle paths, since one delay
# cell there (0.34 ns at the slow corner) would close the window's upper edge.
set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]
set_min_delay [expr {-$hold_margin}] -from $toggles -to $samplers

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $flow_dir/5_congestion.rpt -verbose

# The estimates carry each corner's wire capacitance, and the electrical
# repair runs again after timing repair, whose new buffers it would
# otherwise never see.
estimate_parasitics -global_routing
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin
detailed_placement
check_placement -verbose
global_connect

global_route -congestion_report_file $flow_dir/5_congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $flow_dir/5_antenna_global.rpt

# Fill cells alone: the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $flow_dir/5_route_drc.rpt -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $flow_dir/5_antenna.rpt

# Written before extraction, which drops the router's patches.
write_db      $flow_dir/5_route.odb
write_def     $flow_dir/5_route.def
