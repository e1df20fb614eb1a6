# ------------------------------------------------------------------------------
# eco.tcl - repair on extracted wires and incremental route
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/5_route.odb
source tools/eco_repair.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]
set report $flow_dir/6_eco.txt

set ::clock_tree_built 1
read_sdc $func_sdc
read_corners $flow_dir/5_route.spef $flow_dir/parasitics/route
set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]

# Hold repair's margin is taken back on the toggle paths, as in routing.
set_min_delay [expr {-$hold_margin}] -from $toggles -to $samplers

# ------------------------------------------------------------------------------
# Net signatures
# ------------------------------------------------------------------------------

source flow/eco_nets.tcl
set before [net_signatures]

file delete -force $report
write_state $report "func, routed"

# ------------------------------------------------------------------------------
# Scheduled taps
# ------------------------------------------------------------------------------

# Long tap wires route faster than the clock-tree stage estimates them, so
# some SRAM clocks came 0.2 to 0.3 ns earlier than their aim (run 021). On
# extracted wires each tap chain whose sink is late by more than the
# tolerance takes its clock from the nearby tree net that brings it closest;
# both tree nets are routed again below. An early sink keeps its net and
# takes trims, whose delay is known, since a move's prediction leaves out
# the new wire: the divider, moved in both repair rounds, ended 0.157 ns
# early, and one trim instead left it 0.011 ns late (run 054).
source flow/schedule.tcl
set schedule [read_schedule $skew_schedule]
set tap_tolerance 0.060
set tap_reach     300.0   ;# um from the chain's head to a new tree net

# An early chain takes delay buffers ahead of its head, at least one, since
# an early sink eats into the 1.0 ns bound and a late one only into the
# routed tolerance. Routed wires left the divider 0.070 ns and history 2
# 0.109 ns early with no closer net (run 035).
set tap_trim_buffer sg13g2_buf_2
set tap_trim_delay  0.155   ;# ns a trim on routed wires at the slow corner (run 035)
set tap_trims       3

set dbu [$block getDefUnits]

# Nets of the tree that carries a net, from its root down through buffers.
# A tap stays on its own clock's tree: the insertion chains of the reference
# clocks are clock nets of the same latency, and one round moved the
# u_monitor and history 0 taps onto them (run 042).
proc clock_tree_of {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set found [dict create $net 1]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && ![dict exists $found $output]} {
                    dict set found $output 1
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc driver_arrival {net period} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin]} {
                return [clock_arrival $pin $period]
            }
        }
    }
    return ""
}

foreach row $schedule {
    set clock  [dict get $row clock]
    set period [get_property [get_clocks $clock] period]
    set mean   [mean_arrival [unscheduled_pins $clock $schedule] $period]
    foreach pin [group_pins $row] {
        set offset [expr {[clock_arrival $pin $period] - $mean}]
        set error  [expr {$offset - [dict get $row slow_ns]}]
        puts [format "tap %-40s offset %+.3f ns, error %+.3f ns" [plain_name $pin] $offset $error]
        if {abs($error) <= $tap_tolerance} {
            continue
        }

        # Head of the chain: the last tap buffer on the way up from the sink
        set iterm [sta::sta_to_db_pin $pin]
        set head ""
        while {1} {
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![string match *_tap* [$driver getName]]} {
                break
            }
            set head $driver
            set iterm [$driver findITerm A]
        }
        if {$head eq ""} {
            puts "tap [plain_name $pin]: no tap chain, left as it is"
            continue
        }
        set head_input [$head findITerm A]
        set tree_net   [$head_input getNet]
        set tree_arrival [driver_arrival $tree_net $period]
        lassign [$head getLocation] head_x head_y

        set own_tree [clock_tree_of $tree_net]
        set best ""
        set best_error [expr {abs($error)}]
        set remaining  $error
        set candidates {}
        if {$error > 0} {
            set candidates [$block getNets]
        }
        foreach net $candidates {
            if {[$net getSigType] ne "CLOCK" || $net eq $tree_net || [string match *_tap* [$net getName]] ||
                ![dict exists $own_tree $net]} {
                continue
            }
            set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
            if {$loads >= $cts_cluster_size} {
                continue
            }
            set reach 1e12
            foreach load [$net getITerms] {
                lassign [$load getAvgXY] - x y
                set reach [expr {min($reach, abs($x - $head_x) + abs($y - $head_y))}]
            }
            if {$reach / $dbu > $tap_reach} {
                continue
            }
            set arrival [driver_arrival $net $period]
            if {$arrival eq ""} {
                continue
            }
            set predicted [expr {$error + $arrival - $tree_arrival}]
            if {abs($predicted) < $best_error} {
                set best_error [expr {abs($predicted)}]
                set best $net
                set remaining $predicted
            }
        }
        if {$best ne ""} {
            $head_input disconnect
            $head_input connect $best
            puts [format "tap %-40s moved from %s to %s, predicted error %+.3f ns" \
                [plain_name $pin] [$tree_net getName] [$best getName] $remaining]
        }

        set trims [expr {min($tap_trims, max(1, int(round(-$remaining / $tap_trim_delay))))}]
        if {$remaining < -$tap_tolerance} {
            set location [lmap value [$head getLocation] {expr {double($value) / $dbu}}]
            for {set trim 0} {$trim < $trims} {incr trim} {
                insert_buffer -buffer_cell $tap_trim_buffer -load_pins [list "[$head getName]/A"] \
                    -location $location -buffer_name [dict get $row group]_tap_trim \
                    -net_name [dict get $row group]_tap_trim
            }
            puts [format "tap %-40s %d trims, predicted error %+.3f ns" \
                [plain_name $pin] $trims [expr {$remaining + $trims * $tap_trim_delay}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Reference insertion chains
# ------------------------------------------------------------------------------

# The chains behind the reference root muxes were sized on estimated wires,
# and routing left toggle registers up to 0.75 ns after their samplers, past
# the toggle window (run 023). On extracted wires each chain loses or gains
# buffers until the toggle register sees its clock near the samplers'.
proc mean_clock_arrival {pattern} {
    set half [expr {[get_property [get_clocks sys_clk] period] / 2.0}]
    set total 0.0
    set count 0
    foreach pin [get_pins $pattern] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            continue
        }
        if {$value > $half} {
            set value [expr {$value - $half}]
        }
        set total [expr {$total + $value}]
        incr count
    }
    if {!$count} {
        error "no clock arrival at $pattern"
    }
    return [expr {$total / $count}]
}

for {set n 0} {$n < 16} {incr n} {
    set toggle   [mean_clock_arrival "g_ref\\\[$n\\\].u_ref.edge_toggle*/CLK"]
    set samplers [mean_clock_arrival "g_ref\\\[$n\\\].u_ref.u_sample_*.first_stage*/CLK"]
    set error [expr {$toggle - $samplers - $ref_latency_offset}]
    set chain [lmap inst [$block getInsts] {expr {[string match "ref${n}_insertion*" [$inst getName]] ? $inst : [continue]}}]
    set count [expr {int(round($error / $ref_stage_delay))}]
    if {$count > 0} {
        foreach buffer [lrange $chain 0 [expr {min($count, [llength $chain]) - 1}]] {
            set input_net  [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
    } elseif {$count < 0} {
        set mux [$block findInst "u_clock_reset.g_ref\\\[$n\\\].u_ref_clock_mux.u_cell"]
        set location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
        for {set added 0} {$added < -$count} {incr added} {
            insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell $ref_delay_buffer \
                -location $location -buffer_name ref${n}_insertion -net_name ref${n}_insertion
        }
    }
    puts [format "ref_clk%-2d toggle %.3f ns, samplers %.3f ns, chain %d buffers, %+d" \
        $n $toggle $samplers [llength $chain] [expr {-$count}]]
}

# ------------------------------------------------------------------------------
# Func repair
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Clock leaf cells
# The tree builder meets its slew target on estimated wires. A size-4 leaf
# of the root tree that reaches two registers at the far end of the
# synthesizer port's strip left them at 66 ps at typical (run 044), over the
# 60 ps that the release holds. A tree cell that drives a register clock pin
# slower than 90 ps at slow, about 57 ps at typical, takes the next size up.
set leaf_slew_limit 0.090
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slow_leaves {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $leaf_slew_limit} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set leaf [get_cells -of_objects $driver]
    set master [get_property $leaf ref_name]
    if {[lsearch [lrange $leaf_sizes 0 end-1] $master] >= 0} {
        dict set slow_leaves [get_full_name $leaf] $master
    }
}
dict for {name master} $slow_leaves {
    set bigger [lindex $leaf_sizes [expr {[lsearch $leaf_sizes $master] + 1}]]
    set inst [sta::sta_to_db_inst [get_cells $name]]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [get_lib_cells */$bigger]
    $inst setDoNotTouch 1
    puts "clock leaf $name $master to $bigger"
}
puts "clock leaves sized up: [dict size $slow_leaves]"

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
write_state $report "func, repaired"

# ------------------------------------------------------------------------------
# Shift hold repair
# ------------------------------------------------------------------------------

# Shift has 40 ns of setup everywhere, so no cell gets smaller here. The
# repair mends only the ends under its margin: left to pad those that met it,
# round one put 269 cells on 172 ends to cure two (run 048). The margin is
# 30 ps over that of the tree stage, because the final timing, one corner a
# session, read the scan_clk port budgets 16 ps tighter than this session
# and left s_axi_rdata at +0.038 ns at fast (run 048).
set eco_shift_hold_margin [expr {$shift_hold_margin + 0.030}]
read_sdc -mode scan_shift $shift_sdc
set_mode scan_shift
write_state $report "scan_shift, routed"
repair_timing -hold -hold_margin $eco_shift_hold_margin -skip_size_down {*}$shift_hold_options
write_state $report "scan_shift, repaired"

# ------------------------------------------------------------------------------
# Placement and route of the changes
# ------------------------------------------------------------------------------

route_changes $before

# Written before any extraction, which drops the router's patches.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
