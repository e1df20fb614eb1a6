.. ============================================================================
.. 038-release-1v2-signoff.rst - sign-off of release 1.2
.. ============================================================================

Run 038: sign-off of release 1.2
================================

``make signoff SIGNOFF_JOBS=14 THREADS=12`` ran on a clean clone of commit
03f14b4, with build/ a new link to an empty folder, an empty HOME and a bare
PATH, in 54 min 46 s. It built the release 1.0 tree and its floorplan and
grid, then release 1.2 from ``rtl/`` on that floorplan (spare cells, the
clock tree with the same schedule, routing and two ECO rounds), ran
``signoff run signoff/troyes_dpll_eco.toml --record`` and the project's
scripts. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       ports, pins, pin_order, outline: 0 changes
   PASS  slack        36 of 36 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed (0 router violations)
   PASS  mutants      30 of 30 caught (4 others proved equivalent); control 18 of 20 (1)
   PASS  coverage     lines 98.975 %, branches 98.201 %
   PASS  drc          0 markers (590 rules; extra rules and density not run)
   PASS  lvs          compared 175622 instances, 70708 nets and 313 ports

The clone stood outside the working folder, so ``lock`` had nothing to
compare. Both ECO rounds closed the detailed route and left no antenna
fault (the first round rerouted 1,033 nets, the second 107).

1 Project scripts
=================

The view check failed, and every other script passed: flow timing against
sign-off (largest difference 24 ps, under the 30 ps tolerance), the schedule
(0 misses, largest deviation 0.085 ns, ``sram_estimator`` at slow),
insertion and skew, utilization and hold buffers, the scan-shift simulation
(8 chains, 8,220 flops) and the four-state reset simulation (no unknown
control output from cycle 48).

.. code-block:: text

   MISS slow: ref_fine[10] hold: flat 0.501 ns against 0.438 from sign-off
   MISS slow: ref_fine[11] hold: flat 0.436 ns against 0.373 from sign-off
   view check: FAIL, 6 misses

The six misses are ``ref_fine[6]`` to ``ref_fine[11]``, whose flat netlist
timing reads hold at slow 63 ps better than sign-off, over the 50 ps that
the check allows a flat table. Hold repair had put a delay cell between
each pin and its port buffer, on the pin's side of the buffer that
placement keeps at the pin. The AXI inputs, which missed in run 036, and
the synthesizer status inputs of run 037 pass. The miss is listed in
``signoff/pending`` (``view_check_ref_fine_hold``).

2 Figures
=========

The following table gives the main figures against releases 1.0 and 1.1.

================================== ================== ================== ==================
figure                             1.0 (run 026)      1.1 (run 031)      1.2 (run 038)
================================== ================== ================== ==================
setup, func, slow/typ/fast (ns)    +0.069/0.660/0.901 +0.118/0.635/0.872 +0.112/0.643/0.881
hold, func, slow/typ/fast (ns)     +0.334/0.173/0.075 +0.365/0.205/0.122 +0.369/0.199/0.118
setup, scan_shift, slow (ns)       +8.654             +8.491             +8.766
hold, scan_shift, slow/typ/fast    +0.351/0.201/0.120 +0.370/0.209/0.122 +0.318/0.191/0.129
sys_clk insertion, slow (ns)       2.231              2.396              2.670
skew, slow/typ/fast (ns)           0.368/0.308/0.254  0.399/0.254/0.179  0.395/0.249/0.174
schedule, largest deviation (ns)   0.066              0.102              0.085
cfg divider, derived at slow (ns)  -0.884             -0.995             -0.884
clock slew at typical (ps)         50.2               148.7              49.3
hold buffers                       812 cells, 0.60%   786 cells, 0.59%   1,514 cells, 1.25%
synthesized cells                  54,756             52,455             54,326
registers                          8,046              8,132              8,220
utilization, routed                0.5749             0.5810             0.5873
global-route overflow (tracks)     1,670              2,128              1,504
power, total (clock) (mW)          50.5 (24.8)        56.2 (29.5)        57.8 (31.0)
IR drop, VDD (VSS)                 0.061%             0.046%             0.039% (0.057%)
================================== ================== ================== ==================

3 Notes
=======

Setup at slow stands at +0.112 ns, 6 ps below release 1.1, on the datapath;
the flow's own figure was +0.129 ns. The insertion delay at slow rose to
2.670 ns against the 2.7 ns limit, because every clock gate now has a tree
of its own (360 gates), which also brought the worst register clock slew at
typical from 148.7 to 49.3 ps. Power rose to 57.8 mW, 31.0 mW of it in the
clock tree: the placement is turned upside down as in 1.1 (the 1.0 pins are
read as before, run 037), the repair price is set from the floorplan on,
and the gate trees add buffers. Run 037 shows the two recoveries that were
tried and why they were not kept. Hold buffers doubled to 1.25% of the
standard-cell area, since the port buffers keep their cell and hold repair
adds cells of its own behind them, and the tree stage alone added 329.

Not run here: the release bars (run 039), the kit's extra DRC rules and
density, and a proof that the two Q2 / 3 products equal Q2 x 5592405.
