// ============================================================================
// sync_cell.sv - two-stage synchronizer
// ============================================================================

module sync_cell #(
  parameter bit FALLING_FIRST = 1'b0,
  parameter bit ASYNC_CLEAR   = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_clk;
  logic first_stage;
  logic second_stage;

  // first stage clock
  // The kit has no falling-edge flop, so the falling first stage is a
  // rising-edge flop behind an inverter cell that the clock tree keeps.
  if (FALLING_FIRST) begin : g_falling
    sg13g2_inv_2 u_clock_inverter (
      .Y (first_clk),
      .A (clk)
    );
  end else begin : g_rising
    assign first_clk = clk;
  end

  // stages
  if (ASYNC_CLEAR) begin : g_async
    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n)
        first_stage <= 1'b0;
      else
        first_stage <= d;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second_stage <= 1'b0;
      else
        second_stage <= first_stage;
    end
  end else begin : g_sync
    always_ff @(posedge first_clk) begin
      if (!rst_n)
        first_stage <= 1'b0;
      else
        first_stage <= d;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        second_stage <= 1'b0;
      else
        second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
