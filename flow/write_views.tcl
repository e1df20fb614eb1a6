# ------------------------------------------------------------------------------
# write_views.tcl - hand-off views of one corner
# ------------------------------------------------------------------------------

source flow/settings.tcl
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)

set corner_names [dict create \
    slow    {slow_1p08V_125C slow_1p08V_125C} \
    typical {typ_1p20V_25C   typ_1p20V_25C} \
    fast    {fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner macro_corner

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach name $macro_names {
    read_liberty $sram_views/lib/${name}_${macro_corner}.lib
}
set_thread_count $threads

read_db $flow_dir/6_final.odb
source flow/parasitics.tcl

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timing model counts an input's driving cell into every arc, so the
# views are written from a copy of the SDC without set_driving_cell.
set handle [open $func_sdc]
set lines {}
foreach line [split [read $handle] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        lappend lines $line
    }
}
close $handle
set view_sdc $views_dir/${design}_views.sdc
set handle [open $view_sdc w]
puts $handle [join $lines \n]
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc

# ------------------------------------------------------------------------------
# Parasitics and timing model
# ------------------------------------------------------------------------------

# The extraction rules hold one model, so each corner's SPEF carries the
# same wires, written from its own session.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views_dir/${design}_${corner}.spef
write_timing_model -library_name ${design}_${corner} $views_dir/${design}_${corner}.lib

# ------------------------------------------------------------------------------
# Abstract, netlist and constraints
# ------------------------------------------------------------------------------

if {$corner eq "typical"} {
    write_abstract_lef $views_dir/${design}.lef
    write_verilog $views_dir/${design}.v
    write_sdc $views_dir/${design}.sdc
}
