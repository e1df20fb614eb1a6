.. ============================================================================
.. 024-tree-trunk.rst - clock tree trunk length
.. ============================================================================

Run 024: clock tree trunk length
================================

The clock path to a late register of run 023 passed 14 buffers of the
sys_clk tree, most with a fanout of one:

.. code-block:: text

   sys_clk (in)                           0.091
   u_sys_clock_mux                        0.293
   clkbuf_0 .. clkbuf_10 (11 levels)      0.094 to 0.165 each, fanout 1 to 4
   clkbuf_leaf_32, _72, _107              0.145 to 0.155 each
   clockgate$_33/GCLK                     0.375
   arrival at the register                2.661 (estimated wires, slow)

The trunk was cut into 400 um pieces. On one placement the largest
sys_clk arrival at the clock-tree stage was 2.94 ns with 400 um, 2.66 ns
with 800 um (run 024, ``build/run024``) and 2.52 ns with 1,200 um
(``build/cts_test``), with WNS 0.000 ns at the clock tree for the last.

Run 024 routed with 800 um. Its ECO stage (before the setup margin) took
func setup from -0.354 to -0.025 ns, and the final extraction read
-0.140 ns (TNS -1.104 ns, five endpoints, all accumulator paths of the
datapath). Hold was met in both modes at every corner (func +0.074 ns fast,
scan shift +0.139 ns fast). Global routing ended 2,048 tracks over the
adjusted capacity; detailed routing closed with no violation.
