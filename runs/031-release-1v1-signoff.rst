.. ============================================================================
.. 031-release-1v1-signoff.rst - sign-off of release 1.1
.. ============================================================================

Run 031: sign-off of release 1.1
================================

``make signoff SIGNOFF_JOBS=10`` ran on a clean clone of commit 07bf3e4,
with build/ a new link to an empty folder and an empty HOME, in 77 min 40 s
at eight threads. It built the release 1.0 synthesis, floorplan and grid
that the ECO starts from, then release 1.1 (the estimator patch, the 1.0
floorplan, spare cells, the clock tree with the same schedule, routing and
the two ECO rounds), ran ``signoff run signoff/troyes_dpll_eco.toml
--record`` and the project's scripts. The sign-off command gave:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  mutants      29 of 30 caught (2 others proved equivalent); control 18 of 20 (1)
   PASS  coverage     lines 99.131 %, branches 98.074 %
   PASS  drc          0 markers (590 rules; extra rules and density not run)
   PASS  lvs          compared 172884 instances, 68948 nets and 313 ports

The clone stood outside the project's working folder, so ``lock`` had
nothing to compare; ``signoff run signoff/troyes_dpll_eco.toml --only lock``
in the working tree passed. The record check writes the figures on a first
run of a name, so it was not applicable; the release run compares them
(run 032).

1 Project scripts
=================

Every project script passed: flow timing against sign-off (the worst 20
endpoints of each mode, corner and check within 20 ps, under the 30 ps
tolerance), the schedule (0 misses, largest deviation 0.102 ns, at
typical), insertion and skew, utilization and hold buffers, the scan-shift
simulation (8 chains, 8,132 flops) and the four-state reset simulation (no
unknown control output from cycle 48).

2 Figures
=========

The following table gives the main figures against release 1.0 (run 026).

================================== ================== ==================
figure                             1.0 (run 026)      1.1 (run 031)
================================== ================== ==================
setup, func, slow/typ/fast (ns)    +0.069/0.660/0.901 +0.118/0.635/0.872
hold, func, slow/typ/fast (ns)     +0.334/0.173/0.075 +0.365/0.205/0.122
setup, scan_shift, slow (ns)       +8.654             +8.491
hold, scan_shift, slow/typ/fast    +0.351/0.201/0.120 +0.370/0.209/0.122
sys_clk insertion, slow (ns)       2.231              2.396
skew, slow/typ/fast (ns)           0.368/0.308/0.254  0.399/0.254/0.179
schedule, largest deviation (ns)   0.066              0.102
hold buffers                       812 cells, 0.60%   786 cells, 0.59%
synthesized cells (logic)          54,756 (50,434)    52,455 (48,653)
registers                          8,046              8,132
utilization, routed                0.5749             0.5810
global-route overflow (tracks)     1,670              2,128
workload power (clock) (mW)        50.5 (24.8)        56.2 (29.5)
static IR drop, VDD                0.061%             0.046%
================================== ================== ==================

The worst setup path at slow is now a toggle window path of input 11
(``edge_toggle`` to ``u_sample_fall.first_stage``, +0.118 ns), held by the
window's ``set_max_delay``; the worst datapath endpoint is +0.136 ns in the
flow's report. The estimator's Newton step, 1.0's worst path (+0.069 ns),
is no longer among the worst 20.

3 Against release 1.0
=====================

The netlist comparison of the synthesized netlists (scripts/netlist_diff.py)
gave 2,254 cells added and 4,555 removed by name, of which 1,123 and 3,565
in u_datapath and 249 and 140 in u_sequencer; every other unit changed by
under 250 cells, by synthesis renaming alone. 209 register bits were added
(the one-hot operand selects, the shared split operand, the alarm margin,
the block-hold flag and the accumulators' floor flags) and 123 removed (K0,
N0, f16, the 24-bit innovation).

The layout comparison of the final DEFs (scripts/layout_diff.py) found die,
core, rows, the 313 pins, the 8 macros and the grid (39,261 VDD and 38,579
VSS wires and vias) the same. Of the 49,633 standard cells present in both
by name, all but 8 moved by more than 5 um (mean 771 um), because the
standard cells were placed again on the 1.0 floorplan. The sign-off
command's frozen check counted 22,154 cells added, 8,679 removed and 46,077
moved against the 1.0 floorplan database.

4 Not checked
=============

The kit's extra DRC rules and density were not run, as for release 1.0.
The hand-off views were written but the view check at an empty top was not
run for 1.1. The IR figure assumes ideal supplies at the TopMetal1 pins.
