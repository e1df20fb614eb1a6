// ==============================================================================
// fine_saturation_bind.sv - fine word and stage checks in the datapath
// ==============================================================================

bind dpll_datapath fine_saturation_check u_fine_saturation_check (
  .clk          (clk),
  .track_update (track_update),
  .fine_check   (fine_check),
  .est_load     (est_load),
  .step_due     (step_due),
  .block_held   (block_held),
  .write0       (write0),
  .write1       (write1),
  .acc0_raw     (acc0_raw),
  .low11        (low11),
  .low12        (low12),
  .low22        (low22),
  .hold11       (hold11),
  .hold22       (hold22),
  .fine         (fine),
  .cov_fine     (cov_fine),
  .fine22       (fine22),
  .fine_d       (fine_d)
);

bind dpll_accumulator accumulator_format_check u_format_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .ctl    (ctl),
  .total  (total),
  .result (result),
  .raw    (raw)
);
