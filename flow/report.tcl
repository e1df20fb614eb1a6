# ------------------------------------------------------------------------------
# report.tcl - final timing of one corner on extracted wires
# ------------------------------------------------------------------------------

source flow/settings.tcl
set corner $::env(REPORT_CORNER)

# One corner a session, as sign-off times it: with several loaded, a divided
# clock's latency mixes the corners.
lassign [dict get $corner_libraries $corner] cell_corner macro_corner
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach name $macro_names {
    read_liberty -corner $corner $sram_views/lib/${name}_${macro_corner}.lib
}
set_thread_count $threads
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_db $flow_dir/6_final.odb
source flow/parasitics.tcl
read_corners $flow_dir/6_final.spef $flow_dir/parasitics/final_$corner

# Worst endpoints of each check, for comparison with sign-off's
proc write_endpoints {file mode count} {
    set handle [open $file a]
    foreach side {max min} {
        set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        set rows {}
        foreach end $ends {
            set slack [$end slack]
            if {$slack eq "" || abs($slack) > 1.0} {
                continue
            }
            lappend rows [list [sta::get_full_name [[$end vertex] pin]] [expr {$slack * 1e9}]]
        }
        foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
            puts $handle [format "%s\t%s\t%s\t%.4f" $mode $side {*}$row]
        }
    }
    close $handle
}

proc write_report {file} {
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_clock_latency -digits 3 >> $file
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 >> $file
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

set endpoints $flow_dir/6_final_${corner}_endpoints.tsv
file delete -force $endpoints

# ------------------------------------------------------------------------------
# Func
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $func_sdc
reread_corners $flow_dir/parasitics/final_$corner
write_report $flow_dir/6_final_${corner}_func.txt
report_checks -path_delay min_max -from [get_cells *.edge_toggle*] \
    -to [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}] \
    -digits 3 >> $flow_dir/6_final_${corner}_func.txt
write_endpoints $endpoints func 50

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The first mode named replaces the default one and keeps its corners.
read_sdc -mode scan_shift $shift_sdc
set_mode scan_shift
reread_corners $flow_dir/parasitics/final_$corner
write_report $flow_dir/6_final_${corner}_scan_shift.txt
write_endpoints $endpoints scan_shift 50
