# ------------------------------------------------------------------------------
# corners.tcl - views at the slow and fast corners
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

define_corners slow fast

set corner_cell_libs [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_macro_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]

foreach corner {slow fast} {
    read_liberty -corner $corner [dict get $corner_cell_libs $corner]
    foreach name $macro_names {
        read_liberty -corner $corner $sram_views/lib/${name}_[dict get $corner_macro_suffix $corner].lib
    }
}

set_thread_count $threads

# Recovery, removal and clock-gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
