.. ============================================================================
.. 030-release-1v1-closure.rst - setup and schedule of release 1.1
.. ============================================================================

Run 030: setup and schedule of release 1.1
==========================================

Run 029 left release 1.1 short of setup at the slow corner (-0.107 ns) and
two SRAM clocks off their schedule. These runs found the causes and closed
both. Each ran ``make eco-timing`` in a separate checkout with THREADS=4,
from the 1.0 floorplan and grid of run 026; the last one also ran
``make eco-offsets`` and the schedule check. The whole sign-off was not run
here; it is run 031.

1 Operand select
================

The worst paths of run 029 started at the sequencer's accumulator control
register and ended at the accumulators' operand registers. The 1.1
datapath has 31 accumulator operands where 1.0 had 29, and the decoded
5-bit select fanned out over 58 bits of each mux before the second
operand's shifter (five shifts, one of them by AVG_LOG):

.. code-block:: text

   u_sequencer.acc0_ctl[8]$_SDFF_PP0_/Q     0.339   2.546
   ... decode and four fanout buffers       2.260   4.806
   _074624_/Y (sg13g2_nand4_1)              0.761   5.823
   _083137_/X (sg13g2_or4_2)                0.861   6.684
   ... shifter and term select              1.710   9.194
   u_datapath.u_acc0.addend_x[11]$_DFF_P_/D        -0.107  slack (VIOLATED)

The sequencer now registers each select one-hot, and the five shifted
second operands are selected like any other operand, from registers, so
neither a decoder nor a shifter follows the select (commit dd4b4fc). The
bench passes all twelve runs on the 1.1 data.

2 Repair price and reroute
==========================

With the one-hot selects the routed layout read -0.346 ns before the ECO
stage's repair, but the repair stopped at -0.048 ns, 0.2 ns short of its
0.15 ns margin, with the router's note that further steps gained less than
they cost in area. It left size-1 multiplier stage flops on long nets
(``u_mult0.stage_sum[15]`` Q at 1.18 ns). The flow of 1.1 now sets the
repair's price of period against area to 20 (the layout tool's default is 1.2)
with high effort, in its floorplan stage, and the database keeps it for
every later stage (``tools/eco_repair.tcl``).

The repair then reached +0.142 ns, but the ECO stage's reroute lost 0.27 ns
on the repaired paths (final -0.127 ns): the repaired nets cross the
congested datapath, where global routing overflows. The same reroute moved
the SRAM clocks of histories 2 and 3 by -0.108 ns after their taps had been
aimed on extracted wires (run 029). The ECO stage of 1.1 therefore runs
twice (``tools/eco_rounds.sh``): the second round reads the first round's
layout and its own extraction, aims the taps and repairs again, and
reroutes few nets.

3 Figures
=========

The following table gives the final timing of each run at the slow corner
(func mode) and the schedule check.

===================================== ======== ======== ================
run                                   setup    hold     schedule misses
===================================== ======== ======== ================
029, decoded selects                  -0.107   +0.029   4 (histories 2, 3)
one-hot selects                       -0.001   +0.098   see below
one-hot selects and shifts            -0.087   +0.112   not checked
and repair price 20, one ECO round    -0.127   +0.122   0
and a second ECO round                +0.136   +0.122   0
===================================== ======== ======== ================

Setup and hold are the worst func slacks at slow and fast from the flow's
own final reports (one corner a session on extracted wires), hold at fast.
The second round's ECO log:

.. code-block:: text

   == func, routed      worst slack max -0.127   worst slack min 0.122
   == func, repaired    worst slack max  0.136   worst slack min 0.122
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

With the second round the schedule check passed at every corner (0
misses), with insertion 2.396 ns at slow and skew among unscheduled
registers 0.399 / 0.254 / 0.179 ns. The derived offsets of the one-hot run
put history 1 at -1.064 ns at slow, past the 1.0 ns bound, from the tree's
tap chains; the later runs' trees derived every group within it.

4 Not run
=========

These runs did not run the sign-off command, the GDS, the views, the
scan-shift simulation or the four-state simulation; run 031 does, from a
clean checkout at eight threads.
