/* Bad input of scripts/netlist_diff.py: the last cell's statement was cut
   off before its closing parenthesis, as a netlist written to a full disk
   would be. The script must fail on it. */
module troyes_dpll(sys_clk, rst_n, alarm);
  input sys_clk;
  input rst_n;
  output alarm;
  wire _000001_;
  sg13g2_dfrbp_1 \u_sequencer.alarm_flag$_DFF_PN0_ (
    .CLK(sys_clk),
    .RESET_B(rst_n),
    .D(_000001_),
    .Q(alarm)
  );
  sg13g2_inv_1 _000002_ (
    .Y(_000001_),
    .A(alarm
;
endmodule
