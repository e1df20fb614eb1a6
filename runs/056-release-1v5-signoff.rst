.. ============================================================================
.. 056-release-1v5-signoff.rst - sign-off of release 1.5
.. ============================================================================

Runs 056 and 057: sign-off of release 1.5
=========================================

``make signoff SIGNOFF_JOBS=12 THREADS=12`` ran twice on a clean clone, with
an empty build folder, an empty HOME and a bare PATH: run 056 on commit
577f891 and run 057 on commit 186d44a, each in 24 min (1,412 and 1,411 s).
Each built the release 1.0 tree and its floorplan and grid, then release 1.5
from ``rtl/`` on that floorplan with the flow of runs 054 and 055, and the
two layouts are the same. The sign-off command gave, in both:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v5: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed
         note: all: 100.0% by the design's own bench alone
         note: control: 90.0% by the design's own bench alone
   PASS  coverage     lines 98.2%, branches 97.2%
   PASS  clocks       slew/func/typ_1p20V_25C 61.047 ps, u_clock_reset.cfg_divider$_DFF_P_/CLK
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed

1 Project scripts
=================

Run 056 failed one script, the reference output gates' measurement:

.. code-block:: text

   FAIL reference_gate_duty: .../gate_duty/workload.log: BENCH FAIL channel 0 frame 16:
        word ffffff9e8000, expected 000000618000 (4 errors)

The script ran the workload of the release 1.2 cases, whose words carry the
old sign, so the bench failed its comparison and the script failed with it.
It now runs the cases of the release in ``rtl/`` (commit 186d44a), and in
run 057 it passed. The schedule check misses the release's own insertion
bar in both runs:

.. code-block:: text

   MISS slow: sys_clk insertion 2.683 ns over 7487 registers (mean 2.423), limit 2.50
   PASS slow: skew among unscheduled registers 0.441 ns (2.243 to 2.683), limit 0.6

The specification's 2.7 ns holds. Every other script passed in run 057: flow
timing within 11 ps of sign-off, every scheduled group within 61 ps of its
target at every corner, utilization and hold buffers (929 cells, 0.75%),
power by class, the view check (0 misses), the scan-enable check (9,316 SCE
pins), the fine-code margin (step 0 from 1.203 ns before to 1.280 ns after
the sys_clk edge at the pin), the reference output gates, the scan shift
simulation (8 chains, 8,825 flops) and the four-state reset simulation.
The fine-code margin script, run by hand on run 057's layout with
``--first 0`` (the rising sampler's window at codes 0 to 31), fails as it
must: ``FAIL fine_margin: 48 input and corner rows under 1.05 ns``, with step
0 free only from 2.335 ns before to 0.148 ns after the pin's edge.

2 Surviving control mutant
==========================

Sign-off's control mutants left two survivors. Mutant 94 (``hist_load``
stuck at 1 for ``old_sample``) is the one that ``tests/formal/old_sample.sby``
proves equal. Mutant 107 holds the CHAN_FW_HI capture off at
``u_registers.fw_high``: the registers run reads only channel 0's pair, and
no run read another channel's pair with bits 47:32 set. The new run
``fw_capture`` (commit c48343d) tracks all eight channels with negative words
and reads every channel's pair twice; with the capture held off at channel 6
alone it fails on ``read 00000000, expected 0000fffe`` at CHAN_FW_HI[6], and
it passes on the RTL. CI's function sign-off runs it with the others; the
layout of runs 056 and 057 does not change with it.

3 Figures
=========

The following table gives the main figures against release 1.4.

====================================  ====================  ====================
figure                                1.4, run 052          1.5, run 057
====================================  ====================  ====================
setup func slow / typical / fast      +0.134 / 0.657 /      +0.066 / 0.633 /
                                      0.872 ns              0.834 ns
hold func slow / typical / fast       +0.388 / 0.224 /      +0.370 / 0.229 /
                                      0.137 ns              0.145 ns
hold scan_shift slow / typical / fast +0.230 / 0.149 /      +0.164 / 0.117 /
                                      0.059 ns              0.080 ns
insertion at slow (mean)              2.813 (2.454) ns      2.683 (2.423) ns
skew slow / typical / fast            0.535 / 0.341 /       0.441 / 0.292 /
                                      0.241 ns              0.215 ns
clock slew at registers, typical      70.7 ps               61.0 ps
synthesized cells, registers          58,227, 8,743         58,569, 8,825
global-route overflow                 939 tracks            319 tracks
hold buffers                          1,039 cells, 0.84%    929 cells, 0.75%
power on the workload, typical        33.95 mW              36.65 mW
clock tree, register clock pins       13.55, 14.12 mW       15.01, 15.23 mW
IR drop                               0.032%                0.028%
coverage, lines and branches          98.4%, 97.1%          98.2%, 97.2%
reference inputs, centroid            359 to 858 um         414 to 795 um
====================================  ====================  ====================

The power is read on each release's own workload, and release 1.5's cases
run their references at offsets of the other sign, so the two figures do not
rest on the same stimulus. The rise was not traced further.

4 Not run or not checked
========================

The per-port tables of the integration notes and most tables of the schedule
document were not measured again on this layout (their text says so). The
sign-off command was not run on commit c48343d, which adds only the bench run
``fw_capture``.
