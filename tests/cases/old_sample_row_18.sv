// ==============================================================================
// old_sample_row_18.sv - old_sample loaded in row 18
// ==============================================================================

bind troyes_dpll old_sample_check #(.LOAD_ROW (18)) u_old_sample_check ();
