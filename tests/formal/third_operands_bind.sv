// ==============================================================================
// third_operands_bind.sv - Q2 / 3 operands checked in the datapath
// ==============================================================================

bind dpll_datapath third_operands_check u_third_operands_check (
  .clk          (clk),
  .mul0_ctl     (mul0_ctl),
  .mul1_ctl     (mul1_ctl),
  .q2           (q2),
  .mul0_a       (mul0_a),
  .mul0_b       (mul0_b),
  .mul1_a       (mul1_a),
  .mul1_b       (mul1_b),
  .mul0_product (mul0_product),
  .mul1_product (mul1_product)
);
