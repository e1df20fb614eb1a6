.. ============================================================================
.. 022-gates-ahead-of-tree.rst - clock gates ahead of the tree, first tries
.. ============================================================================

Run 022: clock gates ahead of the tree, first tries
===================================================

The flow of commit 2cd1337 ran in ``build/run022`` (8 threads), and two
variants of its clock-tree stage were tried on the same placement in
``build/cts_test``. All three aimed to bring the sys_clk insertion of run
021 (2.916 ns at slow) under the 2.7 ns limit. None was routed to sign-off.

1 What was tried
================

The following table gives the arrivals at the clock-tree stage (slow,
estimated wires), by how many buffers stand between a register and its
clock gate.

==========================================  ==========  ==========  ==========
tree                                        free        gate only   gate and
                                            registers   (median)    a tree
==========================================  ==========  ==========  ==========
run 021: builder's default (routed: 2.916)  2.62        -           2.62
A: tree ignores the gates' delay, buffer    -           -           max 3.61
   behind small banks taken out, gates
   one level up where room (run 022)
B: as A, gates raised by arrival, no        -           -           -
   limit on distance (cts_test)
C: trees from the roots only, gates         2.43        2.43        2.83 - 3.27
   drive banks of 8 alone (cts_test)
D: as C, bank trees built first, so the     2.63        2.67        2.63 - 2.73
   roots balance against them (cts_test)
==========================================  ==========  ==========  ==========

A left the 48-register banks of the synthesizer port, whose gates the RTL
instantiates, 1 ns late with the trees behind them ignored; a gate that
drove a wide bank directly reached 0.34 pF against the 0.30 pF limit; and
func setup closed only at -0.163 ns after the ECO stage. B raised 253
gates onto upper tree nets far from them, which slowed the root mux to
0.77 ns and every level behind it. C balanced the free registers and the
lone gates at 2.43 ns but left every bank with a tree of its own up to
0.8 ns late. D, whose largest arrival was 2.78 ns before routing, went into
run 023.

2 Shift hold
============

With the D pins of scan flops out of scan shift hold (section 4 of run
021), shift hold at the routed layout of run 022 stood at +0.035 ns with
no repair, where run 021 had needed 658 delay cells.

3 Global routing
================

Global routing of run 022 ended 43,732 tracks over the adjusted capacity
(0.65 on Metal2). On the placement of run 022, global routing alone read
1,497 tracks over with the adjustments 0.20, 0.25, 0.05 and 0.25 on Metal2
to Metal5, and 670 with 0.10, 0.15, 0.05 and 0.15. A placement density of
0.55 in place of 0.62 made it worse (5,809 tracks), since the cells
spread into the channel east of histories 2 and 3, and was dropped. The
placer's routability mode changed the count by under 1%.
