.. ============================================================================
.. 042-release-1v3-first-signoff.rst - first sign-off attempt of release 1.3
.. ============================================================================

Run 042: first sign-off attempt of release 1.3
==============================================

``make signoff SIGNOFF_JOBS=14 THREADS=12`` ran on a clean clone of commit
da25009, with an empty build folder, an empty HOME and a bare PATH. It built
the layout in 10 min 40 s and stopped before the sign-off command, in the
schedule slack script of the final reports:

.. code-block:: text

   Error: schedule_slack.tcl, 144 no timed path at 8 pins (u_monitor.u_macro/A_ADDR[0] ...)
   make: *** [tools/tools.mk:60: build/troyes_dpll_eco/6_final_schedule_slack_slow.csv] Error 1

1 SRAM clock on a reference tree
================================

The first ECO round had moved the tap of ``u_monitor``'s clock to the
insertion chain of ``ref_clk[0]``:

.. code-block:: text

   tap u_monitor.u_macro/A_CLK                  moved from clknet_2_0__f__000466_ to ref0_insertion19664, predicted error -0.000 ns

The ECO's search for a nearer tree net took any clock net within 300 um of
the chain's head, and the reference insertion chains, which are built to
the sys_clk tree's latency, stand beside ``u_monitor`` now that the
reference logic is placed at its west pins. The SRAM's inputs then belonged
to a reference clock, whose crossings have no hold check, so the script
found no timed hold path at its address. Trial 7 of run 041 had moved
history 0's tap to ``ref_clk[1]``'s chain in the same way, unseen because
its final reports were not read for errors. The search now stays on the
tree that carries the chain's present net (commit 37c1174): on the routed
database of this run it holds 643 nets of the sys_clk tree and none of a
reference tree.

2 Gains read path
=================

The final setup at slow was -0.045 ns, on ``u_gains.dout[29]``, where the
read data passed 17 buffers in series within 50 um of each other (5.495 ns
from the clock at the macro, then 2.18 ns of buffers). The synthesizer
port's box of 600 to 806 um in y lay in front of ``u_gains``'s pins, so the
read registers stood west of it and repair strung buffers along the box's
edge. Release 1.2 had one buffer on each of these paths at most, trial 7 up
to 12. The box is now the strip east of the history pair alone, from 161 to
806 um in y (commit 7fcd396).

3 Other figures
===============

Hold at fast read +0.146 ns, with the toggle registers aimed 15 ps later
than in run 041, and the toggle window's setup at slow +0.119 ns. The
sign-off command, the measurements and the simulations did not run. The
next attempt is run 043.
