.. ============================================================================
.. 041-release-1v3-flow.rst - release 1.3 flow trials for power
.. ============================================================================

Run 041: release 1.3 flow trials for power
==========================================

Release 1.3 recovers the power and margins that release 1.2 (run 038) gave
away in its layout. The trials below ran the flow scripts of commits
d23e8ad to da25009, changed one step at a time, in clones outside the
working folder. Trials 1 to 3 and the clock-tree trials took the 1.2
netlist; trials 4 to 7 took the 1.3 RTL of commit 06a97e5 (run 040). Power
was estimated by annotating sign-off's activity of run 038 by name (trial
netlists are not simulated), with placement wires at the clock-tree stage
and with the extracted typical SPEF on a routed layout. On release 1.2's own
databases this estimate reads 57.50 and 57.82 mW against sign-off's 57.83.
Estimates of the 1.3 netlist carry no activity for the new gates' enables
and take the activity of the gated nets from run 038's nets of the same
name, so they are estimates only. Sign-off of the final scripts is run 042.

1 Where 1.2's power went
========================

Sign-off's power of run 038 by class (``scripts/power_classes.py``, plan
section 14.1) put 30.1 of 57.8 mW in the clock tree, 19.1 mW of it in 1,101
leaf buffers of size 16, and 22.8 mW in the registers' clock pins. The
tree builder had the sizes 2 to 16 to choose from and took 16 for 1,898 of
1,934 cells.

2 Trials
========

The trials and their figures are given in the following table. Setup is at
slow, hold at fast, both from the flow's final reports in func mode, and
hold buffers and insertion from ``scripts/check_utilization.py`` and
``scripts/check_schedule.py``.

===== ======================================= ============ ============ =========== ============= ==========
trial change                                  setup / hold insertion    overflow    hold buffers  power,
                                              (ns)         skew (ns)    (tracks)                  estimate
===== ======================================= ============ ============ =========== ============= ==========
1.2   run 038                                 +0.112       2.670        1,504       1,514, 1.25%  57.8
                                              +0.118       0.395                                  (sign-off)
1     pins of 1.0 fixed, first placement      placed only  n/a          1,247 (1)   n/a           50.7 (2)
      reads them, port wires kept
2     1 with the synthesizer port held at     +0.147       2.542        353         1,291, 1.07%  52.8
      its pins, tree cells 2 to 8, scan       +0.120       0.677
      order by leaf
3     2 with the reference inputs held at     -7.153 at    n/a          n/a         n/a           n/a
      their pins                              placement
4     1.3 RTL, cells of the built trees held  +0.025       2.521        49          1,409, 1.23%  33.0 (2)
      during the scan_clk feed, one leaf      +0.117       0.390
      cell for each bank of eight or fewer
5     4 with reference trees and large banks  +0.145       2.418        83          1,568, 1.39%  32.8
      of size-16 cells, hold margin 0.12 ns   +0.147       0.435
6     5 with leaf cells sized by bank span,   CTS only     n/a          n/a         n/a           n/a
      -max_slew 0.070 ns
7     6 with wide banks on a tree of size-16  +0.147       2.220        119         933, 0.94%    35.4
      cells, func SCD hold removed            +0.114       0.325
===== ======================================= ============ ============ =========== ============= ==========

(1) First global route, before repair; release 1.2 read 1,532 on the same
count. (2) At the clock-tree stage.

3 Findings
==========

**Pins.** With the pins of release 1.0 fixed and read by the first global
placement, the AXI slave and register file stood 243 um from their pins and
the synthesizer port 977 um (trial 1, ``scripts/unit_distance.py``).
Holding the synthesizer port in boxes at its east pins brought it to
174 um (trial 7). The AXI channel at (1,430, 560) um that stopped the ECO's
detailed route in run 037 routed clean in every trial, with 0 violations in
both ECO rounds, and global routing fell from 1,504 to 49 to 353 tracks
over.

**Reference inputs.** Three placements were tried for the reference input
logic. With the pins fixed, their centroids stood 355 to 645 um from their
pins (trial 1). Boxes of 300,000 um2 at the west pins, holding every cell
that drives only the references, brought them to 400 to 520 um, and boxes
of 195,000 um2 (79% full) to 345 to 424 um (trial 3). Both boxed placements
broke the reference domains' own paths at placement (down to -8.19 and
-7.15 ns), because the global placer held a box's cells at its edges and
corners: the failing path of trial 3 ran through cells at (1, 189),
(480, 177) and (160, 601) um, three corners of the box. The boxes were
taken out. With the 1.3 RTL the references stand 541 to 810 um from their
pins (trial 7), listed in ``signoff/pending``.

**Tree cells.** On trial 1's placement, building the tree of sizes 2 to 8
under a size-16 root took the estimate from 50.66 to 41.08 mW. The flow
then sized them all to 16 again (trial 2, 2,548 of 2,646 cells), which a
probe of the clock-tree stage traced to the tree builder run for the
scan_clk feed: it sized every cell behind the root muxes by load. The built
trees are now held while the feed is built (trial 4). The root trees sized
the gated banks' cells up to 16 as well, where the builder had given an
eight-register bank up to seven leaves, one for each register; a bank of
eight or fewer now gets one leaf cell, and the banks' cells are held while
the roots are built.

**Clock slew.** Leaf cells of size 4 in every small bank left 1,735 clock
pins over 60 ps at typical (trial 5, worst 270 ps at the clock-tree stage).
Sizing the leaf cell by the bank's half perimeter (size 4 up to 80 um,
8 up to 200 um) and building wider banks as trees of size-16 cells left
the worst register at 61.6 ps routed (trial 7, ``g_last_word[3]`` of the
synthesizer port); the wide banks and reference trees now aim at 60 ps at
slow. The worst SRAM clock pin read 202 ps (``g_history[1]``, whose tap
stands 600 um from its pin), against 125 ps in release 1.2; sign-off's
clock slew limit counts registers only.

**Reference fine codes.** With the reference trees of sizes 4 and 8, the
fine-code inputs' setup at slow fell to +0.025 ns (trial 4), since the
longer trees spread 0.2 ns further by the derates and hold repair put two
delay cells (0.93 ns at slow) on paths whose hold at fast then read
0.372 ns. The reference trees keep the cells of release 1.2 (trial 5).

**Hold cells.** Reordering the chains by leaf cut the shifts between
registers on different leaves from about 6,800 to 2,500, but the cells on
scan inputs stayed at 384 to 648, because func hold repair also padded the
SCD pins at its own 0.12 ns margin, which the kit checks whatever SCE is.
Func no longer checks SCD hold (trial 7), scan shift keeps it at 0.05 ns,
and the hold cells fell to 933 (0.94%). Shift hold at fast then reads
0.086 ns against 1.2's 0.129 ns. Keeping the smallest hold cells out of
repair (trial 4's first clock-tree stage) added area and was dropped. The
0.8% target is listed in ``signoff/pending``.

**Hold at fast.** The worst func hold of trial 7, 0.114 ns, was the toggle
window at ``g_ref[10].u_ref.u_sample_fall``, which takes no delay cell;
the toggle registers now aim 15 ps later against their samplers.

4 Not run
=========

Sign-off ran on none of the trials. The view check, the scan shift and
four-state simulations and the frozen check ran only in run 042.
