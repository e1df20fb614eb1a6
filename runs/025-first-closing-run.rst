.. ============================================================================
.. 025-first-closing-run.rst - first make signoff from a clean checkout
.. ============================================================================

Run 025: first make signoff from a clean checkout
=================================================

``make signoff`` ran from a clean checkout of commit 8e83288, with ``build``
a new link to an empty folder and an empty HOME, on 8 layout threads and
10 sign-off jobs. The flow reached its final timing with setup and hold met
in both modes at every corner (+0.079 ns func setup at slow). The sign-off
run ended as follows:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
         fail port_hold: 173 ports are timed against a clock for setup, with hold cut
   FAIL  clocks       59 of 61 items passed
         fail slew/func/typ_1p20V_25C: 279.7 ps (at most 150), u_datapath.fw_limit[42]/CLK;
              1452 of 8071 pins over
   SIGNOFF FAIL troyes_dpll (not signed off): 27 passed; failed: clocks, constrained

Among the 27 checks that passed were slack (36 of 36), electrical, gatesim
(24 of 24, with the test-mode runs), equiv, rtl, crossings (8 of 8),
routing (0 violations), antenna, drc (0 markers), lvs (12 of 12), ir
(0.045%), power (50.1 mW) and mutants. The make target was stopped during
the sign-off run, so its measurements and gate simulations did not run;
the sign-off command ran to its end.

1 Causes and fixes
==================

``constrained``: the scan shift SDC removed the hold check on every scan
flop's D pin, also from input ports, and a clocked port must keep its hold
check. The exception now starts at registers alone (commit 000f94e); an
early run on a placed layout then passed ``constrained`` (19 of 19).

``clocks``: 200 clock gates drove their banks without a tree. A
``sg13g2_slgcp_1`` met the 150 ps clock-slew limit at typical only where its
bank spanned 60 um or less, which 7 of the 200 did:

.. code-block:: text

   bank span   banks   worst clock slew, typical
   <= 60 um        7   147.6 ps
   <= 100 um      74   191.3 ps
   <= 200 um     200   280.9 ps

Every gate now gets a tree behind it but banks of 50 um or less (commit
8f42520). With those trees built first, the largest sys_clk arrival at the
clock-tree stage fell from 2.58 to 2.26 ns at slow.

2 Figures
=========

===================================  ================================
figure                               run 025
===================================  ================================
setup, func, slow / typical / fast   +0.071 / +0.622 / +0.889 ns
hold, func, slow / typical / fast    +0.357 / +0.202 / +0.114 ns
setup, scan_shift, slow              +8.480 ns
hold, scan_shift, slow / typ / fast  +0.363 / +0.207 / +0.123 ns
mean sys_clk arrival, slow           2.296 ns
mean cfg_clk arrival, slow           2.791 ns
power, workload                      50.1 mW (clock 24.3 mW)
IR drop                              0.045%
die                                  2330.40 x 1456.98 um
===================================  ================================
