// ==============================================================================
// track_update_bind.sv - track_update loaded in every slot cycle
// ==============================================================================

bind troyes_dpll track_update_check #(.LOAD_CYCLE (-1)) u_track_update_check ();
