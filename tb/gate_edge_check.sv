// ============================================================================
// gate_edge_check.sv - gated clocks rise only with their root clock
// ============================================================================

`timescale 1ps / 1ps

// A written gate whose clock pin sees the inverted root loads its bank half
// a cycle early, which no port word shows, so each gated clock's rising
// edges are held against the root edges that the testbench drives. Only
// tb/run_bench.sh compiles this file, because sign-off's design check
// refuses a bench that binds into the design, so sign-off's bench, netlist
// and mutant runs go without it.
module gate_edge_check (
  input logic gclk
);

  localparam int SYS_ROOT = 16;

  // Roots that every rise so far has matched: bits 0 to 15 are ref_clk[n]
  // and bit 16 is sys_clk. Several bench clocks can rise at one instant, so
  // the root is narrowed rise by rise rather than taken from the first.
  logic [SYS_ROOT:0] roots = '1;
  string             name;

  // instance path of the cell, without this checker's own name
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 19);
  end

  function automatic logic [SYS_ROOT:0] rising_now(input longint now);
    logic [SYS_ROOT:0] rising;
    for (int n = 0; n < 16; n++)
      rising[n] = troyes_dpll_tb.ref_rise_ps[n] == now;
    rising[SYS_ROOT] = troyes_dpll_tb.sys_rise_ps == now;
    return rising;
  endfunction

  function automatic string root_names(input logic [SYS_ROOT:0] mask);
    string names;
    if (mask == '1)
      return "every root clock";
    names = "";
    for (int n = 0; n <= SYS_ROOT; n++)
      if (mask[n])
        names = {names, names.len() > 0 ? " " : "", n == SYS_ROOT ? "sys_clk" : $sformatf("ref_clk[%0d]", n)};
    return names.len() > 0 ? names : "no root clock";
  endfunction

  always @(posedge gclk) begin
    longint            now;
    logic [SYS_ROOT:0] rising;
    logic [SYS_ROOT:0] previous;

    now    = $time;
    rising = rising_now(now);
    previous = roots;

    // In test mode scan_clk drives every root and rises with sys_clk, and a
    // reference root's clock mux may pass a rising edge as test_mode moves.
    if (troyes_dpll_tb.scan_rise_ps != now && troyes_dpll_tb.test_change_ps != now
        && !troyes_dpll_tb.test_mode) begin
      roots = roots & rising;
      if (roots == '0 && troyes_dpll_tb.cycle >= 2 && !troyes_dpll_tb.finished)
        troyes_dpll_tb.fail($sformatf("gated clock of %s rises at %0d ps, off the edges of %s",
                                      name, now, root_names(previous)));
      if (roots == '0)
        roots = previous;
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_edge_check u_gate_edge_check (.gclk (GCLK));
