.. ============================================================================
.. 052-release-1v4-signoff.rst - sign-off of release 1.4
.. ============================================================================

Run 052: sign-off of release 1.4
================================

``make signoff SIGNOFF_JOBS=12 THREADS=12`` ran on a clean clone of commit
7cf8335, with an empty build folder, an empty HOME and a bare PATH, in 65 min
(3,885 s). It built the release 1.0 tree and its floorplan and grid, then
release 1.4 from ``rtl/`` on that floorplan, with the 53 farthest clock gates
moved beside their registers, the same schedule, routing and three ECO
rounds, the third of which repaired setup on the final wires (run 050). The
sign-off command gave:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed (29 of 30, control 19 of 20)
   PASS  coverage     lines 98.36 %, branches 97.08 %
   PASS  clocks       slew/func/typ_1p20V_25C 70.657 ps, u_synth_port.g_last_word[0].last_word[18]$_SDFF_PP0_/CLK
   PASS  drc          0 markers
   PASS  lvs          12 of 12

The clone stood outside the working folder, so ``lock`` had nothing to
compare; ``signoff lock`` in the working tree passed on the same commit.

1 Project scripts
=================

Two scripts missed:

.. code-block:: text

   MISS slow: sys_clk insertion 2.813 ns over 7149 registers (mean 2.454), limit 2.50
   MISS schedule: 1 misses
   largest centroid distance 857.5 um (ref[13]), farthest flop 1519.3 um

The insertion delay at slow misses the specification's 2.7 ns as well as the
release's 2.5 ns, on the registers of ``u_synth_port.g_last_word[5]``. The
tree stage estimated the latest register at 2.525 ns; the routed clock nets
come about 0.3 ns later, since global routing ends 939 tracks over the
adjusted capacity (release 1.3: 16). It stays listed after the three
attempts of runs 048 to 052 (``signoff/pending``, sys_clk_insertion_1v4).
Every other script passed: flow timing against sign-off within 13 ps, skew
(0.535, 0.341 and 0.241 ns), every scheduled group within 61 ps of its
target, utilization and hold buffers (1,039 cells, 0.84%), power by class,
the view check (0 misses), the scan-enable check (9,226 SCE pins on
``scan_en``), the reference output gates (3.5% of the workload's cycles),
the scan shift simulation (8 chains, 8,743 flops, 0 wrong bits) and the
four-state reset simulation.

2 Figures
=========

The following table gives the main figures against release 1.3.

====================================  ====================  ====================
figure                                1.3, run 045          1.4, run 052
====================================  ====================  ====================
setup func slow / typical / fast      +0.124 / 0.624 /      +0.134 / 0.657 /
                                      0.851 ns              0.872 ns
hold func slow / typical / fast       +0.342 / 0.205 /      +0.388 / 0.224 /
                                      0.126 ns              0.137 ns
hold scan_shift slow / typical / fast +0.186 / 0.130 /      +0.230 / 0.149 /
                                      0.082 ns              0.059 ns
insertion at slow (mean)              2.504 (2.298) ns      2.813 (2.454) ns
skew slow / typical / fast            0.336 / 0.222 /       0.535 / 0.341 /
                                      0.161 ns              0.241 ns
clock slew at registers, typical      56.8 ps               70.7 ps
synthesized cells, registers          52,444, 8,220         58,227, 8,743
utilization routed                    57.3%                 57.9%
global-route overflow                 16 tracks             939 tracks
hold buffers                          1,067 cells, 0.96%    1,039 cells, 0.84%
power on the workload, typical        37.08 mW              33.95 mW
clock's share                         16.56 mW              14.66 mW
flops behind a gate                   4,837                 6,017 (of 8,805)
IR drop                               0.038%                0.032%
mutants                               29 of 30, 19 of 20    29 of 30, 19 of 20
coverage, lines and branches          99.0%, 98.2%          98.4%, 97.1%
====================================  ====================  ====================

3 Not run or not checked
========================

The per-port tables of the integration notes and most tables of the schedule
document were not measured again on this layout (their text says so). The
trial of the third ECO round's repair ran from run 050's routed database,
not from this run's, and this run repeats that layout.
