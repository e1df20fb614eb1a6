// ==============================================================================
// kit_boxes.sv - ports of the kit cells and memories, as black boxes
// ==============================================================================

(* blackbox *) module sg13g2_buf_4 (input A, output X); endmodule
(* blackbox *) module sg13g2_inv_2 (input A, output Y); endmodule
(* blackbox *) module sg13g2_mux2_1 (input A0, input A1, input S, output X); endmodule
(* blackbox *) module sg13g2_mux2_2 (input A0, input A1, input S, output X); endmodule
(* blackbox *) module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule

(* blackbox *) module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input A_DLY,
  input [63:0] A_DIN, input [63:0] A_BM, output [63:0] A_DOUT,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule

(* blackbox *) module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input A_DLY,
  input [47:0] A_DIN, input [47:0] A_BM, output [47:0] A_DOUT,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [7:0] A_BIST_ADDR, input [47:0] A_BIST_DIN, input [47:0] A_BIST_BM);
endmodule

(* blackbox *) module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input A_DLY,
  input [31:0] A_DIN, input [31:0] A_BM, output [31:0] A_DOUT,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM);
endmodule
