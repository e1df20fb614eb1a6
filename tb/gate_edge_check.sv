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

  int    root = -1;
  string name;

  // instance path of the cell, without this checker's own name
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 19);
  end

  function automatic int reference_now(input longint now);
    for (int n = 0; n < 16; n++)
      if (troyes_dpll_tb.ref_rise_ps[n] == now)
        return n;
    return -1;
  endfunction

  always @(posedge gclk) begin
    longint now;
    bit     sys_now;
    bit     scan_now;
    int     reference;
    bit     on_time;

    now       = $time;
    sys_now   = troyes_dpll_tb.sys_rise_ps == now;
    scan_now  = troyes_dpll_tb.scan_rise_ps == now;
    reference = reference_now(now);

    // Root from the first rise in functional mode. In test mode scan_clk
    // drives every root and rises with sys_clk, and a reference root's
    // clock mux may pass a rising edge as test_mode moves.
    if (root < 0 && !troyes_dpll_tb.test_mode)
      root = reference >= 0 ? reference : sys_now ? SYS_ROOT : -1;
    if (scan_now)
      on_time = 1'b1;
    else if (root == SYS_ROOT)
      on_time = sys_now;
    else if (root >= 0)
      on_time = reference == root || troyes_dpll_tb.test_change_ps == now;
    else
      on_time = 1'b0;

    if (!on_time && troyes_dpll_tb.cycle >= 2 && !troyes_dpll_tb.finished) begin
      troyes_dpll_tb.fail($sformatf("gated clock of %s rises at %0d ps, off the edges of %s",
                                    name, now,
                                    root == SYS_ROOT ? "sys_clk"
                                    : root >= 0 ? $sformatf("ref_clk[%0d]", root)
                                    : "every root clock"));
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_edge_check u_gate_edge_check (.gclk (GCLK));
