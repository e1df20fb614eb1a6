.. ============================================================================
.. 012-first-route.rst - first clock tree, route and full sign-off
.. ============================================================================

Run 012: first clock tree, route and full sign-off
==================================================

The placement of run 010 was taken through the new stages (``make cts
route gds views``): clock trees with clusters of 8 and 500 um between
buffers, one tap buffer for each SRAM clock pin on a tree net chosen by its
arrival at placement, repair at both corners, global route with the layer
adjustments 0.65, 0.5 and 0.15, antenna repair, fill cells, detailed route
and the KLayout merge. The whole sign-off then ran on the streamed layout
(``signoff run signoff/troyes_dpll.toml -j 6 --out build/signoff/full1``).

1 Results
=========

The detailed route ended with no violation and no antenna fault. The
sign-off results are given in the following table.

=============  ========  ===============================================
check          result    first failing item
=============  ========  ===============================================
placement      PASS
routing        PASS      0 router violations, no open or short
antenna        PASS
lvs            PASS      12 of 12
ir             PASS
power          PASS
crossings      FAIL      lockup latch after g_ref[5]'s falling sampler
electrical     FAIL      SCD slew 2.64 ns, rebuffer9759/X 349 fF
slack          FAIL      setup func slow -0.229 ns, 786 endpoints;
                         hold scan_shift slow -3.80 ns, 440 endpoints
clocks         FAIL      port skew in scan_shift, 3.13 ns against 1.2
=============  ========  ===============================================

The project's own measurements on the routed DEF and the flow's SPEF gave
the following figures at the slow corner.

==================================  ============  ==================
figure                              run 012       limit
==================================  ============  ==================
sys_clk insertion                   2.375 ns      2.7 ns
skew, unscheduled registers         1.785 ns      0.6 ns
SRAM clock offsets                  -0.03 to      -0.70 to -1.00 ns
                                    -0.83 ns
hold buffers                        313 (0.30%)   8% of cell area
utilization                         0.5625
==================================  ============  ==================

2 Causes
========

The skew came from one register: the tree builder clocked the cfg_clk
divider 1.6 ns early, so that the divided clock reached its registers with
sys_clk's. The tap buffers of the SRAMs far from the root hung on low tree
nets, since no upper net ran within 400 um of them, and their wires added
up to 0.8 ns.

In scan shift, scan_clk had no tree. Placement had buffered its net to the
18 root muxes as data, with chains of ``sg13g2_buf_1`` up to 5.9 ns long,
and the tree builder had made copies of the root muxes that the chains
reached at other times:

::

    clkgate_enable28810/X (sg13g2_buf_1)                      5.532
    u_clock_reset.g_ref[13].u_ref_clock_mux.u_cell/X          5.905
    -3.8040   slack (VIOLATED)

The reference trees were 0.8 ns long against 2.2 ns for sys_clk, so hold
repair put up to 1.5 ns of delay cells on every toggle path, which then
missed the window's upper edge by 0.104 ns after routing. Setup in func
read 0.12 ns worse in sign-off than in the flow, whose extraction has no
slow RC corner. The crossing failure is the scan stitch of run 011, fixed
after this placement was made.

3 Fixes
=======

The changes are in run 013: the SRAM and divider taps are chains of buffers
from upper tree nets, moved until the sink meets its slow-corner offset;
each reference tree gets a chain of buffers behind its root mux to reach
sys_clk's latency; the scan_clk feed is rebuilt as a tree and kept from
repair; hold is repaired in scan shift; setup is repaired at global route
with a 0.2 ns margin and ``repair_design`` runs there too. DRC of this run
had not finished when run 013 was started.
