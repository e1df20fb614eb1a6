// ==============================================================================
// fine_schedule_check.sv - no fine word loaded or written while checked
// ==============================================================================

module fine_schedule_check (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  fine_check,
  input logic [4:0]  est_load,
  input logic [41:0] acc0_ctl,
  input logic [41:0] acc1_ctl
);

  localparam logic [5:0] DEST_FINE = 6'd20;

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // An accumulator writes one cycle after its microinstruction
  logic fine_write = 1'b0;

  always_ff @(posedge clk) begin
    fine_write <= (acc0_ctl[41] && acc0_ctl[36:31] == DEST_FINE)
                  || (acc1_ctl[41] && acc1_ctl[36:31] == DEST_FINE);
  end

  logic fine_load;

  assign fine_load = est_load[4] && est_load[3:0] >= 4'd9 && est_load[3:0] <= 4'd12;

  always_comb begin
    if (started && fine_check != 4'd0)
      assert (!fine_load);
  end

  always_comb begin
    if (started && fine_check != 4'd0)
      assert (!fine_write);
  end

endmodule
