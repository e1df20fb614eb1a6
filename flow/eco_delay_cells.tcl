# ------------------------------------------------------------------------------
# eco_delay_cells.tcl - oversized hold delay cells stepped down
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_route.odb
source flow/parasitics.tcl
set report $flow_dir/6_eco.txt

set ::clock_tree_built 1
read_sdc $func_sdc
read_corners $flow_dir/5_route.spef $flow_dir/parasitics/route
set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]
set_min_delay [expr {-$hold_margin}] -from $toggles -to $samplers

source flow/eco_nets.tcl
set before [net_signatures]

file delete -force $report
write_state $report "func, routed"

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

# Hold repair sizes its delay cells on the wires that it sees, and a later
# round can leave a path under the setup margin behind a cell whose hold has
# far more than its margin to spare: run 044 ended with a 0.67 ns cell on a
# fine code of ref_clk11 at +0.077 ns of setup at slow and +0.36 ns of hold
# at fast. On the final wires, each delay cell on a path under the margin
# steps down one size at a time while its worst hold keeps the hold margin.
proc through_slack {pin side} {
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

remove_fillers
global_route -start_incremental

set delay_sizes {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set delay_cells {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint -slack_max $eco_setup_margin] {
    foreach pin [[$end path] pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $delay_sizes} {
            dict set delay_cells [get_full_name [$pin instance]] $master
        }
    }
}

set stepped_cells {}
dict for {name master} $delay_cells {
    set output [get_pins $name/X]
    set kept $master
    foreach smaller [lrange $delay_sizes [expr {[lsearch $delay_sizes $master] + 1}] end] {
        replace_cell [get_cells $name] [get_lib_cells */$smaller]
        set hold [through_slack $output min]
        if {$hold eq "" || $hold < $hold_margin} {
            replace_cell [get_cells $name] [get_lib_cells */$kept]
            break
        }
        set kept $smaller
    }
    if {$kept ne $master} {
        dict set stepped_cells $name $master
        puts [format "delay cell %-16s %s to %s, setup %+.3f ns, hold %+.3f ns" $name $master $kept \
            [through_slack $output max] [through_slack $output min]]
    }
}
write_state $report "func, delay cells stepped down ([dict size $stepped_cells] of [dict size $delay_cells])"

# The second round's route can lengthen a net that its repair met: run 050
# ended at -0.393 ns at slow on a read capture of the register file, behind
# a size-1 buffer that took 0.97 ns on the new wire. A miss on the final
# wires is repaired once more, and routed with the steps above.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < 0} {
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    write_state $report "func, setup repaired on the final wires"
}

# The fine codes' hold is checked in scan shift too. A cell whose hold there
# falls under the same margin steps back up, which never costs func more
# setup than it had before this round.
read_sdc -mode scan_shift $shift_sdc
set_mode scan_shift
# A cell on a path that shift does not time (a reference domain's data, say)
# has no slack there and keeps the size that func chose.
dict for {name master} $stepped_cells {
    set output [get_pins $name/X]
    set size [lsearch $delay_sizes [get_property [get_cells $name] ref_name]]
    set slack [through_slack $output min]
    while {$slack ne "" && $slack < $hold_margin && $size > [lsearch $delay_sizes $master]} {
        incr size -1
        replace_cell [get_cells $name] [get_lib_cells */[lindex $delay_sizes $size]]
        set slack [through_slack $output min]
    }
    if {$slack eq ""} {
        set slack "untimed"
    } else {
        set slack [format "%+.3f ns" $slack]
    }
    puts [format "delay cell %-16s %s in scan shift, hold %s" $name [lindex $delay_sizes $size] $slack]
}
write_state $report "scan_shift, after the delay cells"

# ------------------------------------------------------------------------------
# Placement and route of the changes
# ------------------------------------------------------------------------------

route_changes $before

write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
