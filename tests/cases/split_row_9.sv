// ==============================================================================
// split_row_5.sv - split write issued again at row 5
// ==============================================================================

bind troyes_dpll split_row_check #(.EXTRA_ROW (7'd5)) u_split_row_check ();
