# ------------------------------------------------------------------------------
# shift_hold.tcl - hold repair and report in scan shift
# ------------------------------------------------------------------------------

# Shift mode reads its own constraints, and the first mode named replaces
# the default one, so the caller reports func before it sources this file
# and the session stays in shift mode.
read_sdc -mode scan_shift $shift_sdc
set_mode scan_shift
estimate_parasitics -placement

# Shift has 40 ns of setup everywhere, so this repair could shrink cells of
# func's late paths: no cell gets smaller here.
repair_timing -hold -hold_margin $shift_hold_margin -skip_size_down
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 3 > $shift_report
foreach corner {slow fast} {
    set handle [open $shift_report a]
    puts $handle "corner $corner"
    close $handle
    report_checks -corner $corner -path_delay min_max -format slack_only -digits 3 >> $shift_report
}
report_clock_latency -digits 3 >> $shift_report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $shift_report
