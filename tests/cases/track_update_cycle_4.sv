// ==============================================================================
// track_update_cycle_4.sv - track_update loaded in slot cycle 4
// ==============================================================================

bind troyes_dpll track_update_check #(.LOAD_CYCLE (4)) u_track_update_check ();
