.. ============================================================================
.. 045-release-1v3-signoff.rst - sign-off of release 1.3
.. ============================================================================

Run 045: sign-off of release 1.3
================================

``make signoff SIGNOFF_JOBS=14 THREADS=12`` ran on a clean clone of commit
7f8f3ea, with build/ a new link to an empty folder, an empty HOME and a bare
PATH, in 56 min. It built the release 1.0 tree and its floorplan and grid,
then release 1.3 from ``rtl/`` on that floorplan (spare cells, the clock tree
with the same schedule, routing and three ECO rounds), ran ``signoff run
signoff/troyes_dpll_eco.toml --record`` and the project's scripts. The
sign-off command gave:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen       ports, pins, pin_order, outline: 0 changes
   PASS  slack        36 of 36 items passed
   PASS  clocks       slew/func/typ_1p20V_25C 56.839 ps, u_sequencer.primary_snap[59]$_DFFE_PP_/CLK
   PASS  mutants      29 of 30 caught (5 others proved equivalent); control 19 of 20
   PASS  coverage     lines 98.984 %, branches 98.177 %
   PASS  drc          0 markers (590 rules; extra rules and density not run)
   PASS  lvs          compared 170961 instances, 66763 nets and 313 ports

The clone stood outside the working folder, so ``lock`` had nothing to
compare. The ECO's first two rounds sized up three clock leaves whose
register pins were slower than 90 ps at slow, and its third round stepped
ten hold delay cells down on the fine codes of the reference inputs. Every
round closed its detailed route with no violation and no antenna fault.

1 Project scripts
=================

Two scripts missed, both on release 1.3's own targets:

.. code-block:: text

   MISS slow: sys_clk insertion 2.504 ns over 6626 registers (mean 2.298), limit 2.50
   MISS schedule: 1 misses
   largest centroid distance 836.0 um (ref[4]), farthest flop 1423.4 um

The insertion delay at slow is 4 ps over the 2.5 ns that the release holds
(the specification's 2.7 ns holds), on the 48 registers of
``u_synth_port.g_last_word[7]``, which stand behind their gate at the far
end of the synthesizer port's strip. Run 044, with the same placement and
tree, read 2.496 ns; the size-8 leaves of the clock slew fix load the
branch above that gate. The sixteen reference inputs stand 545 to 836 um
from their pins at placement, as in runs 043 and 044. Both are listed in
``signoff/pending``. Every other script passed: flow timing against
sign-off (largest difference 14 ps), skew, every scheduled group within
43 ps of its target, utilization and hold buffers, power by class, the view
check (0 misses), the scan shift simulation (8 chains, 8,220 flops, 0 wrong
bits) and the four-state reset simulation.

2 Figures
=========

The following table gives the main figures against release 1.2.

=================================== ==================== ====================
figure                              1.2 (run 038)        1.3 (run 045)
=================================== ==================== ====================
setup, func, slow/typ/fast (ns)     +0.112/0.643/0.881   +0.124/0.624/0.851
hold, func, slow/typ/fast (ns)      +0.369/0.199/0.118   +0.342/0.205/0.126
setup, scan_shift, slow (ns)        +8.766               +8.907
hold, scan_shift, slow/typ/fast     +0.318/0.191/0.129   +0.186/0.130/0.082
sys_clk insertion, slow (ns)        2.670                2.504
skew, slow/typ/fast (ns)            0.395/0.249/0.174    0.336/0.222/0.161
schedule, largest deviation (ns)    0.085                0.043
clock slew at registers, typ (ps)   49.3                 56.8
hold buffers                        1,514 cells, 1.25%   1,067 cells, 0.96%
synthesized cells                   54,326               52,444
utilization, routed                 0.5873               0.5732
global-route overflow (tracks)      1,504                16
view check                          6 misses             0 misses
IR drop, VDD (VSS)                  0.039% (0.057%)      0.038% (0.032%)
=================================== ==================== ====================

3 Power by class
================

Sign-off's power of the workload at typical by class (``make
measure-power``) is given in the following table against run 038.

=================================== ============ ============
class                               1.2 (mW)     1.3 (mW)
=================================== ============ ============
clock tree buffers and their wires  30.10        15.60
test clock muxes                    0.02         0.02
clock gates                         0.85         0.94
register clock pins                 22.79        17.38
register outputs                    0.63         0.37
combinational logic                 3.11         2.45
memories                            0.31         0.31
leakage                             0.02         0.02
total                               57.83        37.08
=================================== ============ ============

The clock's share (tree, test clock muxes and gates) is 16.56 mW against
30.97 mW. The sys_clk tree holds 1,932 cells (1.2: 1,684) and draws
14.50 mW (28.9), 866 of its cells of size 16 (1,652). The 390 clock gates
pass 14.2% of the sys_clk cycles weighted by their 4,837 flops, and the 16
reference output gates 57.4% (``make measure-gates``).

4 Not run
=========

The release bars ran on this layout in run 046. The kit's extra DRC rules
and density were not run, and the surviving mutant (the clock inverted at
reference 10's output gate) has no bench run that catches it.

5 Seen and not acted on
=======================

The following were read in this run's logs and layout and left as they
are. The third ECO round's summary line reads setup after the func step
and before scan shift stepped four of its cells back up, so it gives
+0.153 ns where the final timing reads +0.124 ns. The second round read
+0.161 ns after its repair, and the extraction of its reroute +0.074 ns.
The first round's shift hold repair placed 269 cells although it found two
endpoints under its margin. 866 cells of size 16 remain in the sys_clk
tree, those of the wide banks and the reference output banks. The buffers
that the flow inserts on scan_en, rst_n and scan_clk are resized by repair
and are not kept at their pins. Any change to the ECO stage's round script
reruns the flow from the floorplan, because that script is among the
inputs of every stage.
