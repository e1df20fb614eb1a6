// ============================================================================
// sram_256x32.sv - 256x32 single-port SRAM with read register
// ============================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  output logic [31:0] dout
);

  logic [31:0] macro_dout;
  logic        macro_enable;
  logic        read_issued;

  assign macro_enable = men & ~test_mode;

  // Macro
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Read register beside the macro
  always_ff @(posedge clk) begin
    read_issued <= macro_enable & ren;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout <= macro_dout;
    end
  end

endmodule
