# ------------------------------------------------------------------------------
# report.tcl - timing of the final database on extracted wires
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/6_final.odb
source flow/parasitics.tcl
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Func
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $func_sdc
set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]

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

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The first mode named replaces the default one and keeps its corners.
read_sdc -mode scan_shift $shift_sdc
set_mode scan_shift
set shift_report $flow_dir/6_final_shift_timing.txt
report_worst_slack -min -digits 3 > $shift_report
foreach corner {slow fast} {
    set handle [open $shift_report a]
    puts $handle "corner $corner"
    close $handle
    report_checks -corner $corner -path_delay min_max -format slack_only -digits 3 >> $shift_report
}
report_clock_latency -digits 3 >> $shift_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $shift_report
