// ==============================================================================
// idle_next_skip_5.sv - idle_next not loaded in turn cycles 5 and 6
// ==============================================================================

bind troyes_dpll idle_next_check #(.SKIP_FIRST (5)) u_idle_next_check ();
