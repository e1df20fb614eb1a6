// ==============================================================================
// idle_next_bind.sv - idle_next loaded in every cycle but turn cycle 6
// ==============================================================================

bind troyes_dpll idle_next_check #(.SKIP_FIRST (6)) u_idle_next_check ();
