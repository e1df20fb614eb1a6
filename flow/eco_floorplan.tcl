# ------------------------------------------------------------------------------
# eco_floorplan.tcl - release 1.1 netlist on the release 1.0 floorplan
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/views.tcl

read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set start_def $::env(ECO_START_DEF)

# ------------------------------------------------------------------------------
# Start floorplan
# ------------------------------------------------------------------------------

# The start DEF holds the scan twins of release 1.0 and their nets, whose
# scan pins the new netlist lacks until its own swap below, and the DEF
# reader stops on the first of them. A copy without nets and standard cells
# keeps the outline, rows, tracks, pins, blockages, obstructions and macros.
set handle [open $start_def]
set lines [split [read $handle] \n]
close $handle

set kept    {}
set macros  {}
set section ""
foreach line $lines {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) \d+ ;} $line - section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS|SPECIALNETS)} $line]} {
        if {$section eq "COMPONENTS"} {
            lappend kept "COMPONENTS [llength $macros] ;" {*}$macros "END COMPONENTS"
        }
        set section ""
        continue
    }
    if {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- \S+ RM_IHPSG13_} $line]} {
            lappend macros $line
        }
        continue
    }
    if {$section eq ""} {
        lappend kept $line
    }
}
if {[llength $macros] != [dict size $macro_instances]} {
    error "$start_def: [llength $macros] macros, [dict size $macro_instances] planned"
}

set floorplan_def $flow_dir/1_start.def
set handle [open $floorplan_def w]
puts $handle [join $kept \n]
close $handle

read_def -floorplan_initialize $floorplan_def
source flow/parasitics.tcl

# ------------------------------------------------------------------------------
# Checks against the start
# ------------------------------------------------------------------------------

set unplaced_macros {}
set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
            lappend unplaced_macros [$inst getName]
        }
    } elseif {[$inst isPlaced]} {
        incr placed_cells
    }
}
if {[llength $unplaced_macros]} {
    error "macros not placed from $start_def: $unplaced_macros"
}
if {$placed_cells} {
    error "$placed_cells standard cells placed before the scan swap"
}

set unplaced_ports {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced_ports [$bterm getName]
    }
}
if {[llength $unplaced_ports]} {
    error "[llength $unplaced_ports] ports without a pin in $start_def, such as [lrange $unplaced_ports 0 4]"
}

# Placement lets a port that is not fixed float along its edge, and releases
# 1.1 and 1.2 came out upside down, their AXI, register and synthesizer port
# logic over a millimetre north of their pins (run 035). The pins are those
# of release 1.0, so they are fixed.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

puts "start floorplan: [llength [$block getRows]] rows, [llength [$block getBTerms]] pins,\
      [llength $macros] macros, [llength [$block getBlockages]] blockages,\
      [llength [$block getObstructions]] obstructions from $start_def"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Interface units beside their pins
# ------------------------------------------------------------------------------

# Placement pulled the synthesizer port toward the datapath that feeds it,
# 1.27 mm from its pins (run 038), and 0.98 mm with the pins fixed (run 041).
# An interface unit of the settings' table is held in boxes beside its pins:
# the cells of its modules, and every cell that drives only that unit or its
# pins.
set dbu [$block getDefUnits]
set owner {}
set pin_owner {}
foreach {unit cells pins boxes} $interface_units {
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $cells {
            if {[string match $pattern $name]} {
                dict set owner $inst $unit
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pattern $pins {
            if {[string match $pattern [$bterm getName]]} {
                dict set pin_owner $bterm $unit
                break
            }
        }
    }
}

set free {}
foreach inst [$block getInsts] {
    if {![dict exists $owner $inst] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
        lappend free $inst
    }
}
set changed 1
while {$changed} {
    set changed 0
    set still {}
    foreach inst $free {
        set found {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach reader [$net getITerms] {
                if {[$reader getInst] ne $inst} {
                    lappend found [expr {[dict exists $owner [$reader getInst]] ? [dict get $owner [$reader getInst]] : ""}]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend found [expr {[dict exists $pin_owner $bterm] ? [dict get $pin_owner $bterm] : ""}]
            }
        }
        set found [lsort -unique $found]
        if {[llength $found] == 1 && $found ne ""} {
            dict set owner $inst $found
            set changed 1
        } else {
            lappend still $inst
        }
    }
    set free $still
}

foreach {unit cells pins boxes} $interface_units {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $unit]
    set members 0
    set cell_area 0.0
    dict for {inst name} $owner {
        if {$name eq $unit} {
            $group addInst $inst
            incr members
            set master [$inst getMaster]
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {!$members} {
        error "unit $unit: no cell matches $cells"
    }
    puts [format "unit %-12s %6d cells, %8.0f um2 in boxes of %8.0f um2 (%.0f%%)" \
        $unit $members $cell_area $area [expr {100.0 * $cell_area / $area}]]
}

# Repair settings of this release, kept in the database for every stage
source tools/eco_repair.tcl

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The outline's derivation is that of the start, which the views read for
# the keep-out.
file copy -force [file join [file dirname $start_def] floorplan.txt] $flow_dir/floorplan.txt

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
