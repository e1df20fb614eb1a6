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

set die    [[ord::get_db_block] getDieArea]
set width  [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
save_image -resolution [expr {$width / 800.0}] $image
