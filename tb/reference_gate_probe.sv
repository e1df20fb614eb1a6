// ============================================================================
// reference_gate_probe.sv - reference output gate counts per unit
// ============================================================================

module reference_gate_probe (
  input logic clk,
  input logic scan_en,
  input logic active,
  input logic output_load
);

  longint cycles = 0;
  longint open_cycles = 0;
  longint disabled_cycles = 0;
  longint open_disabled = 0;
  longint disabled_spells = 0;
  bit     was_disabled = 1'b0;

  // Counted at sys_clk edges with the enable that the gate's latch holds
  always @(posedge clk) begin
    cycles++;
    if (output_load || scan_en)
      open_cycles++;
    if (!active) begin
      disabled_cycles++;
      if (output_load || scan_en)
        open_disabled++;
      if (!was_disabled)
        disabled_spells++;
    end
    was_disabled = !active;
  end

  final
    $display("GATE PROBE %m cycles %0d open %0d disabled %0d open_disabled %0d spells %0d",
             cycles, open_cycles, disabled_cycles, open_disabled, disabled_spells);

endmodule

bind dpll_phase_detector reference_gate_probe u_gate_probe (
  .clk         (clk),
  .scan_en     (scan_en),
  .active      (sample_enable),
  .output_load (output_load)
);
