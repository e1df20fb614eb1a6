// ==============================================================================
// split_row_9.sv - split write issued again at row 9
// ==============================================================================

bind troyes_dpll split_row_check #(.EXTRA_ROW (7'd9)) u_split_row_check ();
