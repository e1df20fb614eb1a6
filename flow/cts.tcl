# ------------------------------------------------------------------------------
# cts.tcl - clock trees, scheduled SRAM clocks and repair
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/corners.tcl

read_db $flow_dir/3_place.odb
source flow/parasitics.tcl
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# cfg_clk source
# ------------------------------------------------------------------------------

# Placement leaves the divider where its data fan-out pulls it, up to 300 um
# from its clock buffer, so its output drove 0.12 pF and took 0.88 ns
# (run 020). The divider, its feedback gate, the clock buffer and the
# cfg_clk root mux move to the middle of the cfg_clk registers, so that the
# divided clock reaches its tree through short wires.
set cfg_x {}
set cfg_y {}
foreach register [all_registers -clock cfg_clk -cells] {
    lassign [[$block findInst [get_full_name $register]] getLocation] x y
    lappend cfg_x $x
    lappend cfg_y $y
}
set cfg_x [lindex [lsort -integer $cfg_x] [expr {[llength $cfg_x] / 2}]]
set cfg_y [lindex [lsort -integer $cfg_y] [expr {[llength $cfg_y] / 2}]]

set divider [$block findInst {u_clock_reset.cfg_divider$_DFF_P_}]
if {$divider eq "NULL"} {
    error "cfg_clk divider not found"
}
set cfg_source [list $divider \
    [$block findInst u_clock_reset.u_cfg_clock_buffer.u_cell] \
    [$block findInst u_clock_reset.u_cfg_clock_mux.u_cell]]
set divider_output [[$divider findITerm Q] getNet]
set divider_input  [[$divider findITerm D] getNet]
foreach iterm [concat [$divider_output getITerms] [$divider_input getITerms]] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$inst ne $divider && ![[$inst getMaster] isSequential] && $pin ni {SCD}} {
        lappend cfg_source $inst
    }
}
foreach inst [lsort -unique $cfg_source] {
    if {$inst eq "NULL"} {
        error "a cfg_clk source cell is missing"
    }
    $inst setLocation $cfg_x $cfg_y
    puts "cfg_clk source: [$inst getName] moved to ([expr {$cfg_x / $dbu}], [expr {$cfg_y / $dbu}])"
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock gates beside their banks
# ------------------------------------------------------------------------------

# Placement leaves a clock gate where its enable logic pulls it. In release
# 1.4 four gates stood 0.5 to 1 mm from their registers, and each drove the
# whole wire to its bank's first buffer alone: 1.34 ns of slew and 1.02 ns of
# delay, and the routed insertion read 2.924 ns at slow (run 049). A gate
# farther than gate_reach from the middle of its registers moves there, so
# that the tree's buffered wire carries the clock to it and the enable takes
# the long wire, which repair after the tree buffers. A reach of 100 um moved
# 227 gates, and their enable wires crowded the second ECO round's route
# (378 tracks of overflow, setup at -0.391 ns); 300 um moves the 53 farthest.
set gate_reach 300.0
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set sink_x {}
    set sink_y {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate && [$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sink_x $x
            lappend sink_y $y
        }
    }
    if {![llength $sink_x]} {
        continue
    }
    set middle_x [lindex [lsort -integer $sink_x] [expr {[llength $sink_x] / 2}]]
    set middle_y [lindex [lsort -integer $sink_y] [expr {[llength $sink_y] / 2}]]
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $middle_x) + abs($gate_y - $middle_y)) / double($dbu)}]
    if {$distance > $gate_reach} {
        $gate setLocation $middle_x $middle_y
        puts [format "gate beside its bank: %s moved %.0f um to (%.1f, %.1f)" [$gate getName] $distance \
            [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
    }
}
detailed_placement

# ------------------------------------------------------------------------------
# Skew schedule
# ------------------------------------------------------------------------------

# Fields of one CSV line, with double quotes around fields that hold commas.
proc csv_fields {line} {
    set fields {}
    while {[regexp {^(?:"((?:[^"]|"")*)"|([^,]*))(,|$)(.*)$} $line - quoted plain separator line]} {
        lappend fields [expr {$quoted ne "" ? [string map {\"\" \"} $quoted] : $plain}]
        if {$separator eq ""} {
            break
        }
    }
    return $fields
}

set schedule {}
set handle [open $skew_schedule]
set columns {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [csv_fields $line]
    if {$columns eq ""} {
        set columns $fields
        continue
    }
    set row {}
    foreach column $columns field $fields {
        dict set row $column $field
    }
    lappend schedule $row
}
close $handle

# Sinks of every group, matched on the flat instance names of the database.
proc group_pins {row} {
    lassign [split [dict get $row sinks] /] instance_glob pin_name
    set pins {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match $instance_glob $name]} {
            set pin [$inst findITerm $pin_name]
            if {$pin ne "NULL"} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        error "skew group [dict get $row group] matches no pin"
    }
    return $pins
}

# The tree builder ignores latencies on pins, so scheduled sinks leave their
# net before it runs and are hung on a tap of the built tree afterwards.
set scheduled {}
set group_nets {}
foreach row $schedule {
    foreach pin [group_pins $row] {
        lappend scheduled [dict get $row group] $pin
        dict set group_nets [dict get $row group] [$pin getNet]
        $pin disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Trees are built from the root mux of every clock. The cells behind each
# clock gate come first, so that the trees from the roots are balanced
# against them (run 022). No gate drives its bank alone: one that drove
# eight registers 47 um across left 148.7 ps of clock slew at typical,
# against the 150 ps limit (run 035).
set root_nets {}
foreach name [list u_clock_reset.u_sys_clock_mux.u_cell u_clock_reset.u_cfg_clock_mux.u_cell] {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
        error "clock root mux $name not found"
    }
    lappend root_nets [[[$mux findITerm X] getNet] getName]
}
for {set n 0} {$n < 16} {incr n} {
    set mux [$block findInst "u_clock_reset.g_ref\\\[$n\\\].u_ref_clock_mux.u_cell"]
    if {$mux eq "NULL"} {
        error "root mux of ref_clk$n not found"
    }
    lappend root_nets [[[$mux findITerm X] getNet] getName]
}

set bank_nets {}
foreach gate [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        lappend bank_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
puts "clock trees: [llength $bank_nets] gated banks first, then [llength $root_nets] roots"

set tree_options [list \
    -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_sink_buffer \
    -max_skew $cts_max_skew \
    -max_slew $cts_max_slew \
    -apply_ndr none \
    -no_gate_clones]
# The tree builder gave a bank of eight registers up to seven leaves of size
# 16, one for each register (run 041). A bank of eight or fewer within the
# reach of one cell gets that leaf cell at the middle of its registers
# instead, sized by the bank's half perimeter. Larger and wider banks get a
# tree of the cells of release 1.2, since leaves of size 4 left up to
# 110 ps of clock slew there at typical.
set wide_banks {}
set single_banks 0
foreach name $bank_nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set cell ""
    foreach {reach candidate} $cts_bank_cells {
        if {$span <= $reach} {
            set cell $candidate
            break
        }
    }
    if {[llength $xs] > $cts_cluster_size || $cell eq ""} {
        lappend wide_banks $name
        continue
    }
    set location [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}] \
                       [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]]
    insert_buffer -net $name -buffer_cell $cell -location $location \
        -buffer_name clkbuf_bank -net_name clknet_bank
    incr single_banks
}
puts "clock trees: $single_banks banks with one leaf cell, [llength $wide_banks] banks with a tree"
if {[llength $wide_banks]} {
    clock_tree_synthesis -clk_nets $wide_banks {*}$tree_options \
        -buf_list $cts_wide_buffers -tree_buf $cts_root_buffer -sink_clustering_buffer $cts_root_buffer \
        -max_slew $cts_wide_slew
}
# The root trees are balanced against the banks' cells as built: left free,
# the builder sized every one of them up to 16 (run 041).
set bank_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend bank_cells $inst
    }
}
clock_tree_synthesis -clk_nets [lrange $root_nets 0 1] {*}$tree_options

# The reference trees clock few registers, but their cells set the window
# of the fine codes at their pins: built of size 4 and 8 they spread over
# 0.2 ns more by the derates, and hold repair took that from setup at slow
# (run 041). They keep the cells of release 1.2.
clock_tree_synthesis -clk_nets [lrange $root_nets 2 end] {*}$tree_options \
    -buf_list $cts_wide_buffers -tree_buf $cts_root_buffer -sink_clustering_buffer $cts_root_buffer \
        -max_slew $cts_wide_slew
foreach inst $bank_cells {
    $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Data pins on clock nets
# ------------------------------------------------------------------------------

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A scan chain passes the cfg_clk divider, so the next flop's scan input
# hangs on the divided clock's net, where hold repair adds no cells. Each such
# pin, on a clock net or on the net into a generated clock's cell, gets a
# buffer and a data net of its own.
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach cell [get_cells -quiet -of_objects $source] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend clock_nets [$input getNet]
                }
            }
        }
    }
}
set data_loads {}
foreach net [lsort -unique $clock_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD}} {
            lappend data_loads [iterm_name $iterm]
        }
    }
}
# The buffer stands at the net's driver, so the clock net keeps no long
# branch to a scan input.
foreach pin $data_loads {
    set driver_location {}
    foreach iterm [[[$block findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_location [lmap value [[$iterm getInst] getLocation] {expr {double($value) / $dbu}}]
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] \
        -buffer_name clock_data_buffer -net_name clock_data {*}[expr {[llength $driver_location] ? [list -location $driver_location] : {}}]
    puts "data pin $pin taken off its clock net"
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Taps of the scheduled groups
# ------------------------------------------------------------------------------

proc pin_arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

# Mean arrival at the clock's flops, those on the inverted clock taken half a
# period back, scheduled pins left out.
proc mean_latency {clock skipped} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {$name in $skipped} {
            continue
        }
        set arrival [pin_arrival $name]
        if {$arrival eq ""} {
            continue
        }
        if {$arrival > $half} {
            set arrival [expr {$arrival - $half}]
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# Nets of a clock's buffer tree with their driver, down from the clock's
# source net, through buffers only, so that every tap has the clock's sense.
proc tree_nets {source_net} {
    set found {}
    set queue [list $source_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$driver ne ""} {
            lappend found [list $net $driver]
        }
    }
    return $found
}

# Nearest pin of a net to a point, and its distance in um.
proc nearest_pin {net x y} {
    set best ""
    set best_distance 1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - pin_x pin_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $pin_x $pin_y]
        }
    }
    return [list $best [expr {double($best_distance) / $::dbu}]]
}

# Tree net from which a chain of tap buffers brings the clock to a point
# nearest the target time, below the fanout limit; returns the net, the place
# of its nearest pin and the chain's length in buffers. A chain of given
# length takes no net beyond its reach, because its head would then drive the
# rest of the way alone (1.2 ns of slew at u_chan_state's clock pin in one
# trial of run 035); with none in reach it gets no net.
proc pick_tap {candidates x y target bias stages} {
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net arrival
        if {[llength [$net getITerms]] - 1 >= $::cts_cluster_size} {
            continue
        }
        lassign [nearest_pin $net $x $y] point distance
        if {$stages > 0 && $distance > $stages * $::tap_stage_length} {
            continue
        }
        set length $stages
        if {$length == 0} {
            set length [expr {max(1, int(ceil($distance / $::tap_stage_length)))}]
        }
        set spare [expr {max(0.0, $distance - $length * $::tap_stage_length)}]
        set predicted [expr {$arrival + $length * $::tap_stage_delay + $::tap_wire_cost * $spare + $bias}]
        set cost [expr {abs($predicted - $target)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net $point $length]
        }
    }
    if {$best eq "" && $stages == 0} {
        error "no tap net below the fanout limit for ($x, $y)"
    }
    return $best
}

# Buffers of a chain stand evenly on the line from the sink to the tap net,
# the head at the net, so that the tree drives no long wire.
proc chain_places {pin point length} {
    lassign [$pin getAvgXY] - pin_x pin_y
    lassign $point net_x net_y
    set places {}
    for {set stage 0} {$stage < $length} {incr stage} {
        set share [expr {double($stage + 1) / $length}]
        lappend places [list [expr {round($pin_x + $share * ($net_x - $pin_x))}] \
                             [expr {round($pin_y + $share * ($net_y - $pin_y))}]]
    }
    return $places
}

set tap_stage_length 700.0   ;# um of wire that one tap buffer drives
set tap_stage_delay  0.220   ;# ns a stage at the slow corner, a first guess
set tap_wire_cost    0.0006  ;# ns a um of wire beyond the chain's reach
set tap_tolerance    0.060
set tap_rounds       4

set scheduled_names [lmap {group pin} $scheduled {iterm_name $pin}]
set taps {}
foreach row $schedule {
    set group [dict get $row group]
    set clock [dict get $row clock]
    set candidates {}
    foreach entry [tree_nets [dict get $group_nets $group]] {
        lassign $entry net driver
        if {[string match *_tap* [$net getName]]} {
            continue
        }
        set arrival [pin_arrival [iterm_name $driver]]
        if {$arrival ne ""} {
            lappend candidates [list $net $arrival]
        }
    }
    set target [expr {[mean_latency $clock $scheduled_names] + [dict get $row slow_ns] + $tap_route_shift}]

    set index 0
    foreach {name pin} $scheduled {
        if {$name ne $group} {
            continue
        }
        lassign [$pin getAvgXY] - pin_x pin_y
        lassign [pick_tap $candidates $pin_x $pin_y $target 0.0 0] net point length
        $pin connect $net
        set load $pin
        set chain {}
        set stage 0
        foreach place [chain_places $pin $point $length] {
            insert_buffer -buffer_cell $sram_tap_buffer -load_pins [list [iterm_name $load]] \
                -location [lmap value $place {expr {double($value) / $dbu}}] \
                -buffer_name ${group}_tap${index}_$stage -net_name ${group}_tap${index}_$stage
            foreach iterm [[$load getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            lappend chain $buffer
            set load [$buffer findITerm A]
            incr stage
        }
        lappend taps [list $group $pin $chain $net [dict get $row slow_ns] $clock $candidates 0.0]
        incr index
    }
}

# The chain's delay depends on its wires, so each chain moves up or down the
# tree until its sink meets the target. The targets and the tree's arrivals
# are read afresh each round, and a last round only reports, so that no move
# goes untimed.
proc aim_taps {taps rounds label} {
    set taps [lmap tap $taps {list {*}[lrange $tap 0 7] {}}]
    for {set round 0} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set means {}
        set moved 0
        set next {}
        foreach tap $taps {
            lassign $tap group pin chain net offset clock candidates bias measured
            if {![dict exists $means $clock]} {
                dict set means $clock [mean_latency $clock $::scheduled_names]
            }
            set target [expr {[dict get $means $clock] + $offset + $::tap_route_shift}]
            set fresh {}
            foreach candidate $candidates {
                set arrival ""
                foreach iterm [[lindex $candidate 0] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set arrival [pin_arrival [iterm_name $iterm]]
                    }
                }
                if {$arrival ne ""} {
                    lappend fresh [list [lindex $candidate 0] $arrival]
                }
            }
            set error [expr {[pin_arrival [iterm_name $pin]] - $target}]
            dict set measured $net $error
            puts [format "%s round %d %-40s %d buffers from %-28s error %+.3f ns" \
                $label $round [iterm_name $pin] [llength $chain] [$net getName] $error]
            if {$round < $rounds && abs($error) > $::tap_tolerance} {
                set bias [expr {$bias + $error}]
                lassign [$pin getAvgXY] - pin_x pin_y
                lassign [pick_tap $fresh $pin_x $pin_y $target $bias [llength $chain]] choice point -
                if {$choice ne "" && $choice ne $net} {
                    set head [[lindex $chain end] findITerm A]
                    $head disconnect
                    $head connect $choice
                    foreach buffer $chain place [chain_places $pin $point [llength $chain]] {
                        $buffer setLocation {*}$place
                    }
                    set net $choice
                    incr moved
                }
            }
            lappend next [list $group $pin $chain $net $offset $clock $candidates $bias $measured]
        }
        set taps $next
        if {!$moved} {
            break
        }
    }
    return $taps
}

set taps [aim_taps $taps $tap_rounds "tap"]

# Tree nets near a sink can lie 0.17 ns apart in arrival, so a chain of fixed
# length may miss its target by more than the tolerance on every net within
# reach (the divider, 0.095 ns early in run 031). Such a chain goes back to
# the early net nearest its target and takes delay buffers ahead of its head,
# each timed, while that brings it closer. They stand at the head, since one
# at an SRAM's clock pin cuts the long wire's slew and comes out earlier.
set tap_trim_buffer sg13g2_buf_2
set tap_trims       3

proc remove_trim {buffer} {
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

proc trim_taps {taps} {
    estimate_parasitics -placement
    set means {}
    set next {}
    foreach tap $taps {
        lassign $tap group pin chain net offset clock candidates bias measured
        if {![dict exists $means $clock]} {
            dict set means $clock [mean_latency $clock $::scheduled_names]
        }
        set target [expr {[dict get $means $clock] + $offset + $::tap_route_shift}]
        set error  [expr {[pin_arrival [iterm_name $pin]] - $target}]
        set early ""
        dict for {choice value} $measured {
            if {$value < -$::tap_tolerance && ($early eq "" || $value > [dict get $measured $early])} {
                set early $choice
            }
        }
        if {abs($error) <= $::tap_tolerance || $early eq ""} {
            lappend next $tap
            continue
        }

        if {$early ne $net} {
            lassign [$pin getAvgXY] - pin_x pin_y
            lassign [nearest_pin $early $pin_x $pin_y] point -
            set head [[lindex $chain end] findITerm A]
            $head disconnect
            $head connect $early
            foreach buffer $chain place [chain_places $pin $point [llength $chain]] {
                $buffer setLocation {*}$place
            }
            set net $early
            estimate_parasitics -placement
            set error [expr {[pin_arrival [iterm_name $pin]] - $target}]
        }

        set head [[lindex $chain end] findITerm A]
        set location [lmap value [[lindex $chain end] getLocation] {expr {double($value) / $::dbu}}]
        set trims 0
        while {$trims < $::tap_trims && $error < -$::tap_tolerance} {
            insert_buffer -buffer_cell $::tap_trim_buffer -load_pins [list [iterm_name $head]] \
                -location $location -buffer_name ${group}_tap_trim -net_name ${group}_tap_trim
            incr trims
            estimate_parasitics -placement
            set before $error
            set error [expr {[pin_arrival [iterm_name $pin]] - $target}]
            if {abs($error) > abs($before)} {
                foreach iterm [[$head getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        remove_trim [$iterm getInst]
                    }
                }
                incr trims -1
                estimate_parasitics -placement
                set error [expr {[pin_arrival [iterm_name $pin]] - $target}]
                break
            }
        }
        puts [format "trim %-40s %d buffers from %-28s %d trims, error %+.3f ns" \
            [iterm_name $pin] [llength $chain] [$net getName] $trims $error]
        lappend next [list $group $pin $chain $net $offset $clock $candidates $bias $measured]
    }
    return $next
}

# ------------------------------------------------------------------------------
# Reference tree insertion
# ------------------------------------------------------------------------------

# Each reference tree gets a chain of buffers behind its root mux, so that
# its toggle register sees the clock about when the two sys_clk samplers of
# that input do. The toggle window then holds at both corners without delay
# cells, and in shift the scan_clk feed meets trees of about one length.
proc clock_arrival {pattern} {
    set half [expr {[get_property [get_clocks sys_clk] period] / 2.0}]
    set total 0.0
    set count 0
    foreach pin [get_pins $pattern] {
        set arrival [pin_arrival [get_full_name $pin]]
        if {$arrival eq ""} {
            continue
        }
        if {$arrival > $half} {
            set arrival [expr {$arrival - $half}]
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} {
        error "no clock arrival at $pattern"
    }
    return [expr {$total / $count}]
}

estimate_parasitics -placement
for {set n 0} {$n < 16} {incr n} {
    set mux [$block findInst "u_clock_reset.g_ref\\\[$n\\\].u_ref_clock_mux.u_cell"]
    if {$mux eq "NULL"} {
        error "root mux of ref_clk$n not found"
    }
    set toggle   "g_ref\\\[$n\\\].u_ref.edge_toggle*/CLK"
    set samplers "g_ref\\\[$n\\\].u_ref.u_sample_*.first_stage*/CLK"
    set location [lmap value [$mux getLocation] {expr {double($value) / $dbu}}]
    set stage_delay $ref_stage_delay
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        set before  [clock_arrival $toggle]
        set missing [expr {[clock_arrival $samplers] + $ref_latency_offset - $before}]
        set count   [expr {int(floor($missing / $stage_delay))}]
        if {$count <= 0} {
            break
        }
        for {set stage 0} {$stage < $count} {incr stage} {
            insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell $ref_delay_buffer \
                -location $location -buffer_name ref${n}_insertion -net_name ref${n}_insertion
        }
        incr added $count
        estimate_parasitics -placement
        set stage_delay [expr {max(0.02, ([clock_arrival $toggle] - $before) / $count)}]
    }
    puts [format "ref_clk%-2d %2d insertion buffers, toggle at %.3f ns, samplers at %.3f ns" \
        $n $added [clock_arrival $toggle] [clock_arrival $samplers]]
}

# ------------------------------------------------------------------------------
# scan_clk feed
# ------------------------------------------------------------------------------

# scan_clk is no clock in func, so placement buffered its net to the root
# muxes as data, with a skew of several ns between domains in shift. The
# buffers behind the port buffer are taken out and the tree builder lays a
# feed balanced over every register as shift mode sees it.
set port_net [[$block findBTerm scan_clk] getNet]
set feed_net ""
set feed {}
set mux_inputs {}
set queue [list $port_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            lappend mux_inputs $iterm
            continue
        }
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {$feed_net eq ""} {
            set feed_net [$output getNet]
        } else {
            lappend feed $inst
        }
        lappend queue [$output getNet]
    }
}
foreach iterm $mux_inputs {
    $iterm disconnect
}
foreach inst $feed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $mux_inputs {
    $iterm connect $feed_net
}
puts "scan_clk feed: [llength $feed] buffers removed, [llength $mux_inputs] mux inputs"

# The feed's tree builder would size every cell behind the muxes again, by
# load, and made all 2,600 of them size 16 (run 041): the trees built above
# are held as they are while it runs.
set built_trees {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend built_trees $inst
    }
}

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [get_clocks scan_clk]
clock_tree_synthesis \
    -clk_nets [list [$feed_net getName]] \
    -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers \
    -root_buf $cts_root_buffer \
    -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_sink_buffer \
    -apply_ndr none \
    -no_gate_clones
delete_clock [get_clocks scan_clk]
unset_case_analysis [get_ports test_mode]
foreach inst $built_trees {
    $inst setDoNotTouch 0
}

# In shift the toggle paths hold only if the reference roots see scan_clk
# a little after the sys_clk root, since their func window leaves no room for
# delay cells: each reference mux input gets a short chain of its own.
foreach iterm $mux_inputs {
    if {![string match *g_ref* [[$iterm getInst] getName]]} {
        continue
    }
    for {set stage 0} {$stage < $shift_feed_stages} {incr stage} {
        insert_buffer -buffer_cell $ref_delay_buffer -load_pins [list [iterm_name $iterm]] \
            -buffer_name shift_feed_delay -net_name shift_feed_delay
    }
}

# In func the feed carries no clock, so repair would size its buffers as
# data; they are kept as built.
set queue [list $feed_net]
set kept 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
puts "scan_clk feed: $kept buffers kept"

detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan order by leaf
# ------------------------------------------------------------------------------

source flow/scan_order.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Late gated banks
# ------------------------------------------------------------------------------

# A clock gate at the far end of a long branch hangs on a leaf of the root
# tree and drives a bank tree of its own, so its registers come last. In
# run 045 the bank of u_synth_port.g_last_word[7], 1.2 mm from the sys_clk
# pin, set the insertion at 2.504 ns at slow, over release 1.3's 2.5 ns.
# While the latest sys_clk register stands behind a gate and is later than
# the target, that gate takes its clock from the net one level up the tree.
# The net must have room for one more load, and the leaf must keep another.
# The gate stays, or moves beside that net's driver or halfway there,
# whichever leaves the latest register of sys_clk earliest: beside the
# driver the net's other loads see little more wire, but the gate then
# drives the way to its bank. Several banks at the far end of the tree lie
# within a few ps, and a move loads the net above, so a move may leave
# another register up to the tolerance later than the latest before it.
# The moves after the earliest latest register are taken back at the end.
# The first trial moved one gate and the routed insertion read 2.516 ns, on
# other banks that had been 2.496 ns late on estimated wires (run 048).
set lift_target    2.400   ;# ns, slow corner
set lift_tolerance 0.010
set lifts          16

proc latest_register {clock skipped} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set latest ""
    set latest_arrival -1.0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set arrival [pin_arrival $name]
        if {$arrival eq "" || $name in $skipped} {
            continue
        }
        if {$arrival > $half} {
            set arrival [expr {$arrival - $half}]
        }
        if {$arrival > $latest_arrival} {
            set latest $name
            set latest_arrival $arrival
        }
    }
    return [list $latest $latest_arrival]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# First clock gate up the tree from a register's clock pin, through buffers
proc gate_of {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    while {1} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            return $driver
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set iterm [$driver findITerm A]
    }
}

proc input_count {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set lifted {}
set moves {}
estimate_parasitics -placement
lassign [latest_register sys_clk $scheduled_names] pin before
set best_latest $before
set best_moves  0
for {set lift 0} {$lift < $lifts && $before > $lift_target} {incr lift} {
    set gate [gate_of $pin]
    if {$gate eq "" || $gate in $lifted} {
        puts [format "lift: %s at %.3f ns has no gate left to move" $pin $before]
        break
    }
    lappend lifted $gate
    set input [$gate findITerm CLK]
    set net   [$input getNet]
    set leaf  [driver_of $net]
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        puts "lift: [$gate getName] stands right behind the root"
        break
    }
    set parent [[$leaf findITerm A] getNet]
    if {[input_count $parent] >= $cts_cluster_size || [input_count $net] < 2} {
        puts "lift: [$gate getName] cannot leave [$net getName] for [$parent getName]"
        break
    }

    lassign [$gate getLocation] gate_x gate_y
    lassign [[driver_of $parent] getLocation] driver_x driver_y
    set places [list [list $gate_x $gate_y] [list $driver_x $driver_y] \
        [list [expr {($gate_x + $driver_x) / 2}] [expr {($gate_y + $driver_y) / 2}]]]
    $input disconnect
    $input connect $parent
    set best ""
    set best_arrival [expr {$before + $lift_tolerance}]
    foreach place $places {
        $gate setLocation {*}$place
        estimate_parasitics -placement
        lassign [latest_register sys_clk $scheduled_names] latest after
        set own [pin_arrival $pin]
        if {$after < $best_arrival && $own < $before} {
            set best [list $place $latest $after $own]
            set best_arrival $after
        }
    }
    if {$best eq ""} {
        $input disconnect
        $input connect $net
        $gate setLocation $gate_x $gate_y
        puts "lift: [$gate getName] stays on [$net getName], since no place brings its bank earlier"
        break
    }
    lassign $best place latest after own
    $gate setLocation {*}$place
    lappend moves [list $gate $net $gate_x $gate_y]
    puts [format "lift: %s from %s to %s at (%.1f, %.1f) um, its bank from %.3f to %.3f ns, latest register %.3f ns" \
        [$gate getName] [$net getName] [$parent getName] \
        [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}] $before $own $after]
    set pin    $latest
    set before $after
    if {$after < $best_latest} {
        set best_latest $after
        set best_moves  [llength $moves]
    }
}
foreach move [lreverse [lrange $moves $best_moves end]] {
    lassign $move gate net gate_x gate_y
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $net
    $gate setLocation $gate_x $gate_y
    puts "lift: [$gate getName] back on [$net getName]"
}
detailed_placement
estimate_parasitics -placement
puts [format "lift: latest sys_clk register %s at %.3f ns" {*}[latest_register sys_clk $scheduled_names]]

# ------------------------------------------------------------------------------
# Repair after the tree
# ------------------------------------------------------------------------------

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc

# The toggle window is set by the balanced trees. Hold repair's margin,
# meant for the SRAMs, is taken back on the toggle paths, since one delay
# cell there (0.34 ns at the slow corner) would close the window's upper edge.
set toggles  [get_cells *.edge_toggle*]
set samplers [get_pins {*.u_sample_rise.first_stage*/D *.u_sample_fall.first_stage*/D}]
set_min_delay [expr {-$hold_margin}] -from $toggles -to $samplers

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# The scan_clk feed, the reference chains and repair move cells and wires
# after the first aim, so every tap is timed again and moved where needed.
set taps [aim_taps $taps $tap_rounds "final tap"]
set taps [trim_taps $taps]
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing after the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
read_sdc $func_sdc
set timing_report $flow_dir/4_cts_timing.txt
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
# Hold in scan shift
# ------------------------------------------------------------------------------

set shift_report $flow_dir/4_cts_shift_timing.txt
source flow/shift_hold.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $flow_dir/4_cts.odb
write_def     $flow_dir/4_cts.def
write_verilog $flow_dir/4_cts.v
