// ==============================================================================
// split_row_bind.sv - row 31's split write issued again at row 95
// ==============================================================================

bind troyes_dpll split_row_check #(.EXTRA_ROW (7'd95)) u_split_row_check ();
