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
puts "start floorplan: [llength [$block getRows]] rows, [llength [$block getBTerms]] pins,\
      [llength $macros] macros, [llength [$block getBlockages]] blockages,\
      [llength [$block getObstructions]] obstructions from $start_def"

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl
read_sdc $func_sdc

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
