# ------------------------------------------------------------------------------
# views.tcl - technology, cell and macro views for every stage
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

read_liberty $cell_lib
foreach lib $macro_libs {
    read_liberty $lib
}

set_thread_count $threads

# Recovery, removal and clock-gating checks, as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
