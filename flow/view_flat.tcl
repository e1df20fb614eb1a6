# ------------------------------------------------------------------------------
# view_flat.tcl - input port slacks of the netlist view, timed flat
# ------------------------------------------------------------------------------

source flow/settings.tcl
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)

lassign [dict get $corner_libraries $corner] cell_corner macro_corner
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach name $macro_names {
    read_liberty -corner $corner $sram_views/lib/${name}_${macro_corner}.lib
}
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Netlist, constraints and parasitics of the views
# ------------------------------------------------------------------------------

read_verilog $views_dir/${design}.v
link_design $design

# The wires come before the SDC, whose port budgets take the register nearest
# the mean clock arrival as reference pin, as sign-off and the views choose
# it. Read after the SDC, they left the choice to ideal wires, which put
# synth_status's reference 63 ps early at typical and failed the check on
# its eight inputs (run 044). The wires are read again after the SDC's loads.
set ::clock_tree_built 1
read_spef $views_dir/${design}_${corner}.spef
read_sdc $func_sdc
read_spef $views_dir/${design}_${corner}.spef

# ------------------------------------------------------------------------------
# Worst slack from every input
# ------------------------------------------------------------------------------

# Sign-off keeps one path a register, so an input whose worst register is
# held by another path has no figure of its own there. The top's model gives
# the worst over every register, and is compared with these.
set table [open $check_dir/view_flat_$corner.tsv w]
puts $table "# $corner corner, $views_dir/${design}.v with ${design}_${corner}.spef and $func_sdc"
foreach port [get_ports * -filter "direction == input"] {
    set name [get_name $port]
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        if {[llength $path]} {
            set path [lindex $path 0]
            puts $table [format "flat\t%s\t%s\t%.6f\t%s" $name $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $table
