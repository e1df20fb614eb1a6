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

set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]
set_min_delay $toggle_min_delay -from $toggles -to $samplers

# ------------------------------------------------------------------------------
# Global route and repair
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $flow_dir/5_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Hold in scan shift, then func again
# ------------------------------------------------------------------------------

set shift_report $flow_dir/5_route_shift_timing.txt
source flow/shift_hold.tcl

read_sdc -mode func $func_sdc
set_min_delay $toggle_min_delay -from [get_cells *.edge_toggle*] \
    -to [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]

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
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
read_sdc -mode func_final $func_sdc
set timing_report $flow_dir/6_final_timing.txt
report_wns -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_worst_slack -min -digits 3 >> $timing_report
foreach corner {slow fast} {
    set handle [open $timing_report a]
    puts $handle "corner $corner"
    close $handle
    report_checks -corner $corner -path_delay min_max -format slack_only -digits 3 >> $timing_report
}
report_clock_latency -digits 3 >> $timing_report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 >> $timing_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $timing_report
report_checks -path_delay min_max -from $toggles -to $samplers -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

read_sdc -mode scan_shift_final $shift_sdc
set shift_report $flow_dir/6_final_shift_timing.txt
report_worst_slack -min -digits 3 > $shift_report
foreach corner {slow fast} {
    set handle [open $shift_report a]
    puts $handle "corner $corner"
    close $handle
    report_checks -corner $corner -path_delay min_max -format slack_only -digits 3 >> $shift_report
}
