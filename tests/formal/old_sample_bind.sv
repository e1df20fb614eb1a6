// ==============================================================================
// old_sample_bind.sv - old_sample loaded in every cycle
// ==============================================================================

bind troyes_dpll old_sample_check #(.LOAD_ROW (-1)) u_old_sample_check ();
