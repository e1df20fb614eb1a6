# ------------------------------------------------------------------------------
# picture.tcl - image of a stage's layout from its DEF
# ------------------------------------------------------------------------------

source flow/settings.tcl
set layout $::env(PICTURE_DEF)
set image  $::env(PICTURE_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $layout

# The grid would hide the cells, and display controls need the GUI, so its
# wires and pins are dropped from this copy in memory.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    if {[$net isSpecial]} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# On a routed layout the signal wires would hide the cells, so only the
# clock nets keep theirs when PICTURE_WIRES is clock.
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) eq "clock"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set die    [[ord::get_db_block] getDieArea]
set width  [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
save_image -resolution [expr {$width / 800.0}] $image
