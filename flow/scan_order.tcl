# ------------------------------------------------------------------------------
# scan_order.tcl - scan chains reordered by clock leaf after the tree
# ------------------------------------------------------------------------------

# Shift hold repair put 760 delay cells on scan inputs in release 1.2, every
# one of them between two registers on different leaves of the tree
# (run 041). Inside each stretch of one clock root, a chain now takes the
# registers of one leaf net after another, so that most shifts stay on one
# leaf. The first and last register of every stretch keep their places, and
# with them the lockup latches, the scan ports and the chain ends.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc scan_master {inst} {
    return [[$inst getMaster] getName]
}

# Register, lockup latch or port behind a scan input, through buffers and
# inverter pairs: {kind object inversions}.
proc scan_source {iterm} {
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm $inversions]
            }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [scan_master $driver]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            incr inversions
            set net [[$driver findITerm A] getNet]
        } else {
            return [list inst $driver $inversions]
        }
    }
    error "scan order: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no source"
}

# ------------------------------------------------------------------------------
# Chains as they were stitched
# ------------------------------------------------------------------------------

set next_of {}
set heads {}
foreach inst [$block getInsts] {
    set master [scan_master $inst]
    if {[string match sg13g2_sdf* $master]} {
        set input [$inst findITerm SCD]
    } elseif {$master eq $lockup_cell} {
        set input [$inst findITerm D]
    } else {
        continue
    }
    lassign [scan_source $input] kind source inversions
    if {$inversions % 2} {
        error "scan order: [$inst getName] takes its scan data inverted"
    }
    if {$kind eq "port"} {
        lappend heads $inst
    } else {
        dict set next_of $source $inst
    }
}
if {[llength $heads] != $scan_chains} {
    error "scan order: [llength $heads] chain heads, $scan_chains chains"
}

# ------------------------------------------------------------------------------
# Leaves in order
# ------------------------------------------------------------------------------

proc serpentine {inst} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($::scan_row_band * $::dbu))}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc by_serpentine {insts} {
    set keyed [lmap inst $insts {list $inst {*}[serpentine $inst]}]
    return [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $entry 0}]
}

# Interior registers of a stretch, leaf by leaf. The leaf of the stretch's
# first register comes first and that of its last comes last.
proc leaf_order {first interior last} {
    set leaves {}
    foreach inst $interior {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set band [expr {int($sum_y / [llength $members] / ($::scan_row_band * $::dbu))}]
        set rank 1
        if {$leaf eq [[[$first findITerm CLK] getNet] getName]} {
            set rank 0
        } elseif {$leaf eq [[[$last findITerm CLK] getNet] getName]} {
            set rank 2
        }
        lappend keyed [list $leaf $rank $band [expr {$band % 2 ? -$x : $x}]]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]] {
        lappend order {*}[by_serpentine [dict get $leaves [lindex $entry 0]]]
    }
    return $order
}

# ------------------------------------------------------------------------------
# Reorder and reconnect
# ------------------------------------------------------------------------------

proc scan_input {inst} {
    if {[scan_master $inst] eq $::lockup_cell} {
        return [$inst findITerm D]
    }
    return [$inst findITerm SCD]
}

proc leaf_net {inst} {
    set clock [$inst findITerm CLK]
    return [expr {$clock eq "NULL" ? "" : [$clock getNet]}]
}

set hops_before 0
set hops_after  0
set moved 0
set left_nets {}
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next_of [lindex $chain end]]} {
        lappend chain [dict get $next_of [lindex $chain end]]
    }

    # Stretches between lockup latches
    set stretches {}
    set stretch {}
    foreach inst $chain {
        if {[scan_master $inst] eq $lockup_cell} {
            lappend stretches $stretch [list $inst]
            set stretch {}
        } else {
            lappend stretch $inst
        }
    }
    lappend stretches $stretch

    set order {}
    foreach stretch $stretches {
        if {[llength $stretch] < 4} {
            lappend order {*}$stretch
            continue
        }
        set first [lindex $stretch 0]
        set last  [lindex $stretch end]
        lappend order $first {*}[leaf_order $first [lrange $stretch 1 end-1] $last] $last
    }
    if {[llength $order] != [llength $chain]} {
        error "scan order: chain of [$head getName] lost registers"
    }

    foreach before [lrange $chain 0 end-1] after [lrange $chain 1 end] {
        if {[leaf_net $before] ne "" && [leaf_net $after] ne "" && [leaf_net $before] ne [leaf_net $after]} {
            incr hops_before
        }
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        if {[leaf_net $previous] ne "" && [leaf_net $inst] ne "" && [leaf_net $previous] ne [leaf_net $inst]} {
            incr hops_after
        }
        set input [scan_input $inst]
        lassign [scan_source $input] kind source
        if {$source eq $previous} {
            continue
        }
        lappend left_nets [$input getNet]
        $input disconnect
        $input connect [[$previous findITerm Q] getNet]
        incr moved
    }
}

# Buffers and inverters that fed only scan inputs now drive nothing.
set removed 0
while {[llength $left_nets]} {
    set net [lindex $left_nets 0]
    set left_nets [lrange $left_nets 1 end]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [$driver isDoNotTouch]} {
        continue
    }
    set master [scan_master $driver]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
    }
    set input_net [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend left_nets $input_net
    incr removed
}
puts "scan order: $moved scan inputs reconnected, $removed buffers removed,\
      shifts across leaves $hops_before before and $hops_after after"
