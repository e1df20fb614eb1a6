# ------------------------------------------------------------------------------
# write_views.tcl - hand-off views of one corner and mode
# ------------------------------------------------------------------------------

source flow/settings.tcl
set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock to output and hide hold at the chip.
lassign [dict get $corner_libraries $corner] cell_corner macro_corner
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach name $macro_names {
    read_liberty -corner $corner $sram_views/lib/${name}_${macro_corner}.lib
}
set_thread_count $::env(THREADS)

read_db $flow_dir/6_final.odb
source flow/parasitics.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The open timer's extraction with the kit's rules, read as sign-off reads
# it: the capacitance unit is set to the corner's scale (1.12 pF at slow,
# max RC; 1 pF typical; 0.88 pF at fast, min RC) and resistance is left as
# extracted. The scaled copy is the corner's SPEF view.
set spef_dir $views_dir/work/parasitics_$mode
read_corners $flow_dir/6_final.spef $spef_dir
file copy -force $spef_dir/$corner.spef $views_dir/${design}_${corner}.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timing model counts an input's driving cell into every arc, so the
# views are timed from a copy of the SDC without set_driving_cell.
set sdc [dict get [dict create func $func_sdc scan_shift $shift_sdc] $mode]
set handle [open $sdc]
set kept {}
set drivers {}
foreach line [split [read $handle] \n] {
    if {[string match "set_driving_cell*" [string trim $line]]} {
        lappend drivers $line
    } else {
        lappend kept $line
    }
}
close $handle
if {![llength $drivers]} {
    error "$sdc: no set_driving_cell line found"
}
set model_sdc $views_dir/work/${design}_${mode}_model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
reread_corners $spef_dir

# Written as the timer holds them, with the reference pins of this layout,
# and the driver lines of the project's SDC after them.
if {$corner eq "typical"} {
    set view_sdc $views_dir/${design}_${mode}.sdc
    write_sdc -digits 4 $view_sdc
    set handle [open $view_sdc a]
    puts $handle "# Drivers, as $sdc gives them"
    puts $handle [join $drivers \n]
    close $handle
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
    write_timing_model -corner $corner -library_name ${design}_${corner} $views_dir/${design}_${corner}.lib

    # A clock generated inside the block gives its output port no arc in the
    # model. A second model without the cfg_clk clocks times cfg_clk_o from
    # sys_clk as data, and its arcs are joined to the first after the session.
    delete_generated_clock [get_clocks {cfg_clk_o cfg_clk}]
    write_timing_model -corner $corner -library_name ${design}_${corner} \
        $views_dir/work/${design}_${corner}_forwarded.lib
}

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$mode ne "func" || $corner ne "typical"} {
    exit
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set handle [open $flow_dir/floorplan.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
        set floorplan([lindex $line 0]) [lindex $line 1]
    }
}
close $handle
set keepout_x [expr {round($floorplan(keepout_x_um) * $dbu)}]
set keepout_y [expr {round($floorplan(keepout_y_um) * $dbu)}]

# The keep-out's obstructions only kept the router out of the neighbour's
# corner. They are dropped in this session, never saved, so the abstract
# leaves the corner free on every layer and TopMetal2 free everywhere, and
# an L-shaped OVERLAP outline lets the chip place its PLL in the corner.
set guard [expr {round($keepout_guard * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_x - $guard && [$box yMin] >= $keepout_y - $guard} {
        odb::dbObstruction_destroy $obstruction
    }
}
set overlap [$tech findLayer OVERLAP]
odb::dbObstruction_create $block $overlap [$die xMin] [$die yMin] [$die xMax] $keepout_y
odb::dbObstruction_create $block $overlap [$die xMin] $keepout_y $keepout_x [$die yMax]

# Shapes grown by 40 pitches close the gaps between wires, so only channels
# along the edges stay open.
write_abstract_lef -bloat_factor 40 $views_dir/${design}.lef
write_verilog $views_dir/${design}.v
