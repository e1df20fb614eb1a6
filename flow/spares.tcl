# ------------------------------------------------------------------------------
# spares.tcl - spare gates and flops on a grid over the core
# ------------------------------------------------------------------------------

# Sourced after placement and the scan stitch, before the clock tree, with
# the placed design loaded.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Group and grid
# ------------------------------------------------------------------------------

# kind     cell
set spare_kinds {
    nand0  sg13g2_nand2_2
    nand1  sg13g2_nand2_2
    nor0   sg13g2_nor2_2
    nor1   sg13g2_nor2_2
    inv    sg13g2_inv_2
    buf    sg13g2_buf_2
    mux    sg13g2_mux2_1
    aoi    sg13g2_a21oi_1
    oai    sg13g2_o21ai_1
    flop   sg13g2_dfrbp_1
}
set spare_tie_cell   sg13g2_tielo
set spare_tie_fanout 8              ;# the kit's fanout limit
set spare_share      0.01           ;# of the standard-cell area
set spare_clearance  5.0            ;# um from blockages and macros
set spare_face_band  60.0           ;# um in front of a macro's pin face
set spare_edge_band  20.0           ;# um along the die edges, where the port buffers stand

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

proc box_um {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

set barred {}
foreach blockage [$block getBlockages] {
    lappend barred [box_um [$blockage getBBox]]
}

# Each macro and the band in front of its signal pins, on the side where
# their mean lies.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    lappend barred $box
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set sum_x [expr {$sum_x + double($x) / $dbu}]
            set sum_y [expr {$sum_y + double($y) / $dbu}]
            incr count
        }
    }
    if {!$count} {
        continue
    }
    lassign $box x0 y0 x1 y1
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    set sides [dict create \
        south [expr {abs($pin_y - $y0)}] north [expr {abs($pin_y - $y1)}] \
        west  [expr {abs($pin_x - $x0)}] east  [expr {abs($pin_x - $x1)}]]
    set face [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    switch $face {
        south { lappend barred [list $x0 [expr {$y0 - $spare_face_band}] $x1 $y0] }
        north { lappend barred [list $x0 $y1 $x1 [expr {$y1 + $spare_face_band}]] }
        west  { lappend barred [list [expr {$x0 - $spare_face_band}] $y0 $x0 $y1] }
        east  { lappend barred [list $x1 $y0 [expr {$x1 + $spare_face_band}] $y1] }
    }
}

set inner [list [expr {$die_x0 + $spare_edge_band}] [expr {$die_y0 + $spare_edge_band}] \
                [expr {$die_x1 - $spare_edge_band}] [expr {$die_y1 - $spare_edge_band}]]

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

set group_cells {}
foreach {kind cell} $spare_kinds {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare cell $cell not in the library"
    }
    lappend group_cells $kind $master
}
set tie_master [$db findMaster $spare_tie_cell]

set group_inputs 0
foreach {kind master} $group_cells {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr group_inputs
        }
    }
}
set group_ties [expr {int(ceil(double($group_inputs) / $spare_tie_fanout))}]

# Ties stand ahead of the gates they feed, in the order of connection.
set group_layout {}
set tie_index 0
set fed 0
foreach {kind master} $group_cells {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    if {$fed == 0 || $fed + $inputs > $spare_tie_fanout} {
        lappend group_layout tie$tie_index $tie_master
        incr tie_index
        set fed 0
    }
    lappend group_layout $kind $master
    incr fed $inputs
}

set group_width 0
set group_area  0.0
foreach {kind master} $group_layout {
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set group_width_um [expr {double($group_width) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Rows by their lower edge, each as {x0 x1 orientation}
set rows_at {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    dict lappend rows_at [format %.3f $y0] [list $x0 $x1 [$row getOrient]]
}
set row_bottoms [lsort -real [dict keys $rows_at]]

# Place of a group centred on (x, y): {x y orientation}, or "" where it
# would leave its row or come near a blockage, a macro or a pin band.
proc group_place {x y} {
    set width $::group_width_um
    set row_y ""
    foreach bottom $::row_bottoms {
        if {$bottom <= $y} {
            set row_y $bottom
        }
    }
    if {$row_y eq ""} {
        return ""
    }
    set left  [expr {[lindex $::core 0] + round(($x - $width / 2.0 - [lindex $::core 0]) / $::site_width) * $::site_width}]
    set box   [list $left $row_y [expr {$left + $width}] [expr {$row_y + $::row_height}]]
    set grown [list [expr {$left - $::spare_clearance}] [expr {$row_y - $::spare_clearance}] \
                    [expr {$left + $width + $::spare_clearance}] [expr {$row_y + $::row_height + $::spare_clearance}]]
    lassign $::inner ix0 iy0 ix1 iy1
    if {[lindex $box 0] < $ix0 || [lindex $box 1] < $iy0 || [lindex $box 2] > $ix1 || [lindex $box 3] > $iy1} {
        return ""
    }
    foreach other $::barred {
        if {[overlap $grown $other]} {
            return ""
        }
    }
    foreach segment [dict get $::rows_at [format %.3f $row_y]] {
        lassign $segment x0 x1 orient
        if {$x0 <= $left + 1e-6 && $left + $width <= $x1 + 1e-6} {
            return [list $left $row_y $orient]
        }
    }
    return ""
}

# Grid points at the centres of square tiles over the core
proc grid_points {pitch_rows} {
    lassign $::core x0 y0 x1 y1
    set pitch_y [expr {$pitch_rows * $::row_height}]
    set pitch_x [expr {round($pitch_y / $::site_width) * $::site_width}]
    set columns [expr {int(floor(($x1 - $x0) / $pitch_x))}]
    set lines   [expr {int(floor(($y1 - $y0) / $pitch_y))}]
    set start_x [expr {$x0 + (($x1 - $x0) - $columns * $pitch_x + $pitch_x) / 2.0}]
    set start_y [expr {$y0 + (($y1 - $y0) - $lines * $pitch_y + $pitch_y) / 2.0}]
    set points {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set place [group_place [expr {$start_x + $column * $pitch_x}] [expr {$start_y + $line * $pitch_y}]]
            if {$place ne ""} {
                lappend points [list $line $column {*}$place]
            }
        }
    }
    return [list $pitch_x $pitch_y [expr {$lines * $columns}] $points]
}

# The pitch, a whole number of rows, whose free points come nearest the
# target area.
set target [expr {$spare_share * $cell_area}]
set best ""
set best_error 1e12
for {set pitch_rows 20} {$pitch_rows <= 120} {incr pitch_rows} {
    set grid [grid_points $pitch_rows]
    set error [expr {abs([llength [lindex $grid 3]] * $group_area - $target)}]
    if {$error < $best_error} {
        set best_error $error
        set best $grid
    }
}
lassign $best pitch_x pitch_y grid_size points
if {![llength $points]} {
    error "no free grid point for spare cells"
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Gates and ties are dont_touch, so that repair neither sizes nor removes
# them. The flops are not, because the tree builder stops on a dont_touch
# flop; their clock pin is tied low, which keeps them off every clock net.
set spares {}
foreach point $points {
    lassign $point line column x y orient
    set prefix spare_${line}_${column}
    set left [expr {round($x * $dbu)}]
    set tie_net ""
    set tie_load 0
    foreach {kind master} $group_layout {
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $left [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr left [$master getWidth]
        lappend spares $inst
        if {[string match tie* $kind]} {
            set tie_net [odb::dbNet_create $block ${prefix}_low[string range $kind 3 end]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            set tie_load 0
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
                incr tie_load
            }
        }
        if {$tie_load > $spare_tie_fanout} {
            error "$prefix: a tie drives $tie_load pins"
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
}
global_connect

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# The spares are fixed on their grid points and the placed cells make room.
detailed_placement
check_placement -verbose

set floating {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "[llength $floating] spare supply pins on no net: [lrange $floating 0 9]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set counts {}
set areas  {}
foreach inst $spares {
    set cell [[$inst getMaster] getName]
    dict incr counts $cell
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    dict set areas $cell [expr {[dict exists $areas $cell] ? [dict get $areas $cell] + $area : $area}]
}
set spare_area [expr {[llength $points] * $group_area}]

estimate_parasitics -placement
set report [open $flow_dir/3_spares.txt w]
puts $report [format "%-32s %12s" "spare cells" "[llength $spares]"]
puts $report [format "%-32s %12d" "groups" [llength $points]]
puts $report [format "%-32s %12d" "grid points, free and barred" $grid_size]
puts $report [format "%-32s %12.2f" "pitch x (um)" $pitch_x]
puts $report [format "%-32s %12.2f" "pitch y (um)" $pitch_y]
puts $report [format "%-32s %12.2f" "group width (um)" $group_width_um]
puts $report [format "%-32s %12.1f" "group area (um2)" $group_area]
puts $report [format "%-32s %12.1f" "spare area (um2)" $spare_area]
puts $report [format "%-32s %12.1f" "standard-cell area before (um2)" $cell_area]
puts $report [format "%-32s %12.2f" "share of standard-cell area (%)" [expr {100.0 * $spare_area / $cell_area}]]
puts $report ""
puts $report [format "%-20s %8s %12s" cell count "area (um2)"]
foreach cell [lsort [dict keys $counts]] {
    puts $report [format "%-20s %8d %12.1f" $cell [dict get $counts $cell] [dict get $areas $cell]]
}
puts $report ""
puts $report "timing after the spares"
close $report
report_worst_slack -max -digits 3 >> $flow_dir/3_spares.txt
report_tns -digits 3 >> $flow_dir/3_spares.txt
report_worst_slack -min -digits 3 >> $flow_dir/3_spares.txt
puts "spares: [llength $points] groups of [expr {[llength $group_layout] / 2}] cells,\
      pitch [format %.2f $pitch_x] x [format %.2f $pitch_y] um,\
      [format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of the standard-cell area"
