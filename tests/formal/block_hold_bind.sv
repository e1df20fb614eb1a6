// ==============================================================================
// block_hold_bind.sv - block hold checked in every step write
// ==============================================================================

bind troyes_dpll block_hold_check u_block_hold_check ();
