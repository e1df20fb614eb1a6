# ------------------------------------------------------------------------------
# schedule_offsets.tcl - scheduled clock offsets of one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
set corner $::env(REPORT_CORNER)

# One corner a session, as in the final timing, so that the divided clock's
# latency is that corner's alone.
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
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_db $flow_dir/4_cts.odb
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Offsets
# ------------------------------------------------------------------------------

source flow/schedule.tcl
set schedule [read_schedule $skew_schedule]

# Every figure first, so that a group without pins leaves no file behind
set lines {}
foreach row $schedule {
    set group  [dict get $row group]
    set clock  [dict get $row clock]
    set period [get_property [get_clocks $clock] period]
    set registers [unscheduled_pins $clock $schedule]
    set mean   [mean_arrival $registers $period]
    set pins   [group_pins $row]
    set arrival [mean_arrival $pins $period]
    set offset [expr {$arrival - $mean}]
    lappend lines [format "%s,%s,%s,%d,%.4f,%.4f,%d,%+.4f" $corner $group $clock \
        [llength $pins] $arrival $mean [llength $registers] $offset]
    puts [format "%-8s %-16s %d sinks at %.3f ns, registers at %.3f ns, offset %+.3f ns" \
        $corner $group [llength $pins] $arrival $mean $offset]
}

set offsets_file $flow_dir/4_cts_offsets_$corner.csv
set handle [open $offsets_file w]
puts $handle "# Offsets of the scheduled clock groups at corner $corner, written by"
puts $handle "# flow/schedule_offsets.tcl from $flow_dir/4_cts.odb with placement wire"
puts $handle "# estimates: mean sink arrival less the mean at the clock's unscheduled"
puts $handle "# registers, in ns."
puts $handle "corner,group,clock,sinks,sink_arrival_ns,register_arrival_ns,registers,offset_ns"
puts $handle [join $lines \n]
close $handle
puts "wrote $offsets_file"
