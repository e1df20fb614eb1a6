// ==============================================================================
// fine_prediction_bind.sv - sat80 prediction checked in the top
// ==============================================================================

bind troyes_dpll fine_prediction_check u_fine_prediction_check ();
