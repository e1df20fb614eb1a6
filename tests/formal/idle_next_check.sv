// ==============================================================================
// idle_next_check.sv - mutant idle_next against its readers
// ==============================================================================

module idle_next_check #(
  parameter int SKIP_FIRST = 6
) ();

  logic clk;
  logic rst_n;
  logic started = 1'b0;
  logic [23:0] mutant_idle_next;
  logic        skipped;

  assign clk   = troyes_dpll.u_freq_monitor.clk;
  assign rst_n = troyes_dpll.u_freq_monitor.rst_n;

  // reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // The monitor's own count, loaded in every cycle but turn cycles
  // SKIP_FIRST to 6
  assign skipped = troyes_dpll.u_freq_monitor.mon_active
                   && troyes_dpll.u_freq_monitor.mon_cycle >= 4'(SKIP_FIRST)
                   && troyes_dpll.u_freq_monitor.mon_cycle <= 4'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_idle_next <= '0;
    end else if (!skipped) begin
      mutant_idle_next <= (troyes_dpll.u_freq_monitor.idle_old == 24'hFF_FFFF)
                          ? troyes_dpll.u_freq_monitor.idle_old
                          : troyes_dpll.u_freq_monitor.idle_old + 24'd1;
    end
  end

  // timed_out in turn cycle 7 and the u_monitor write in turn cycle 14
  logic idle_next_read;

  assign idle_next_read = troyes_dpll.u_freq_monitor.at_cycle[7]
                          || troyes_dpll.u_freq_monitor.turn_update;

  always_comb begin
    if (started && idle_next_read)
      assert (mutant_idle_next == troyes_dpll.u_freq_monitor.idle_next);
  end

endmodule
