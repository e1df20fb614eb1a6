// ==============================================================================
// fine_schedule_bind.sv - fine word schedule checked in the sequencer
// ==============================================================================

bind dpll_sequencer fine_schedule_check u_fine_schedule_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .fine_check (fine_check),
  .est_load   (est_load),
  .acc0_ctl   (acc0_ctl),
  .acc1_ctl   (acc1_ctl)
);
