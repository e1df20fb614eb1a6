# ------------------------------------------------------------------------------
# scan_stitch.tcl - scan chains stitched by location
# ------------------------------------------------------------------------------

# Runs after the first global placement. Every scan flop goes on one of
# $scan_chains chains, ordered by clock root and then by a serpentine over
# rows of $scan_row_band um. A lockup latch stands wherever a chain passes
# from one clock root to another.

set db    [ord::get_db]
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [master_of $inst]]
}

# Driver of a net: {port NAME} or {inst INST PIN}, or {} if undriven.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return {}
}

# Clock root of a clock pin, through buffers, inverters and clock gates:
# {root inversions}, where root is the mux, cell or port that starts the tree.
proc clock_root {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "inst"} {
            return [list "port:[lindex $driver 1]" $inversions]
        }
        set inst   [lindex $driver 1]
        set master [master_of $inst]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inversions]
        }
    }
    return [list unclocked $inversions]
}

# A synchronizer's first stage is the first register of a sync_cell, or any
# register that takes its data straight from a port, a tie cell or a
# register of another clock root; a chain must not end on one.
proc is_first_stage {inst root} {
    if {[string match $::sync_first_stage [string map {\\ ""} [$inst getName]]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "inst"} {
            return 1
        }
        set source [lindex $driver 1]
        set master [master_of $source]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]} {
            return [expr {[lindex [clock_root [$source findITerm CLK]] 0] ne $root}]
        }
        return 0
    }
    return 1
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Flops by clock root and place
# ------------------------------------------------------------------------------

set falling {}
set rising  [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inversions
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_row_band * [$block getDefUnits]))}]
    set key  [expr {$band % 2 ? -$x : $x}]
    set entry [list $inst $root $band $key]
    if {$inversions % 2} {
        lappend falling $entry
    } else {
        dict lappend rising $root $entry
    }
}

# The root with the most flops is the main one (sys_clk). Every chain takes
# an equal share of the other roots' flops, ordered root by root by the mean
# place of their flops, then an equal share of the main root's, so that it
# crosses few roots and ends on a sys_clk register. Falling-edge flops lead
# the first chain, since a flop that samples on the falling edge after a
# rising one would take the same bit.
set main_root {}
set roots {}
dict for {root entries} $rising {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $entries {
        lassign [[lindex $entry 0] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $entries]
    lappend roots [list $root [expr {$sum_y / $count}] [expr {$sum_x / $count}] $count]
    if {$main_root eq "" || $count > [llength [dict get $rising $main_root]]} {
        set main_root $root
    }
}
set roots [lsort -real -index 2 [lsort -real -index 1 $roots]]

set others {}
foreach root $roots {
    if {[lindex $root 0] ne $main_root} {
        set entries [dict get $rising [lindex $root 0]]
        lappend others {*}[lsort -integer -index 3 [lsort -integer -index 2 $entries]]
    }
}
set main [lsort -integer -index 3 [lsort -integer -index 2 [dict get $rising $main_root]]]
set falling [lsort -integer -index 3 [lsort -integer -index 2 $falling]]

proc share {entries chain count} {
    set total [llength $entries]
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    return [lrange $entries $first $last]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set total [expr {[llength $falling] + [llength $others] + [llength $main]}]
set lockups  0
set report   [open $flow_dir/scan_chains.txt w]
set lockup_master [$db findMaster $lockup_cell]
set tie_master    [$db findMaster $tie_high_cell]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [concat [share $others $chain $scan_chains] [share $main $chain $scan_chains]]
    if {$chain == 0} {
        set members [concat $falling $members]
    }

    # The last element is a register of the main root and not a
    # synchronizer's first stage.
    set last [expr {[llength $members] - 1}]
    set swap $last
    while {$swap >= 0 && ([lindex $members $swap 1] ne $main_root ||
                          [is_first_stage [lindex $members $swap 0] [lindex $members $swap 1]])} {
        incr swap -1
    }
    if {$swap < 0} {
        error "scan chain $chain has no register of $main_root to end on"
    }
    if {$swap != $last} {
        set moved   [lindex $members $swap]
        set members [lreplace $members $swap $swap]
        lappend members $moved
    }

    # A lockup latch never follows a synchronizer's first stage: where the
    # root changes after one, the nearest later register of its root that is
    # not a first stage moves up behind it, or else the nearest earlier one
    # trades places with it.
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set here [lindex $members $index]
        set root [lindex $here 1]
        if {$root eq [lindex $members [expr {$index + 1}] 1] ||
            ![is_first_stage [lindex $here 0] $root]} {
            continue
        }
        set later [expr {$index + 2}]
        while {$later < [llength $members] && ([lindex $members $later 1] ne $root ||
                                               [is_first_stage [lindex $members $later 0] $root])} {
            incr later
        }
        if {$later < [llength $members]} {
            set moved   [lindex $members $later]
            set members [lreplace $members $later $later]
            set members [linsert $members [expr {$index + 1}] $moved]
            continue
        }
        set earlier [expr {$index - 1}]
        while {$earlier >= 0 && ([lindex $members $earlier 1] ne $root ||
                                 [is_first_stage [lindex $members $earlier 0] $root])} {
            incr earlier -1
        }
        if {$earlier < 0} {
            error "scan chain $chain: [[lindex $here 0] getName] has no register of its root to follow it"
        }
        set members [lreplace $members $index $index [lindex $members $earlier]]
        set members [lreplace $members $earlier $earlier $here]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set previous {}
    set chain_lockups 0
    foreach entry $members {
        lassign $entry inst root
        if {[llength $previous] && [lindex $previous 1] ne $root} {
            set sender [lindex $previous 0]
            set name   "scan_lockup_${chain}_$chain_lockups"
            set latch  [odb::dbInst_create $block $lockup_master $name]
            set tie    [odb::dbInst_create $block $tie_master "${name}_tie"]
            $latch setLocation {*}[$sender getLocation]
            $tie   setLocation {*}[$sender getLocation]
            $latch setPlacementStatus PLACED
            $tie   setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$sender findITerm CLK] getNet]
            set tie_net [odb::dbNet_create $block "${name}_high"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [output_net $latch Q "${name}_q"]
            incr chain_lockups
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q "scan_${chain}_[$inst getId]"]
        set previous $entry
    }

    # scan_out is tied low in the RTL: the tie cell goes, the port takes the chain.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {[string match sg13g2_tie* [master_of $cell]]} {
                odb::dbInst_destroy $cell
            }
        }
        $scan_out disconnect
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    incr lockups $chain_lockups
    puts $report [format "chain %d  flops %5d  lockups %3d  first %s  last %s" $chain [llength $members] \
        $chain_lockups [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report

puts "scan stitch: $total flops on $scan_chains chains, $lockups lockup latches"
