.. ============================================================================
.. 026-release-signoff.rst - make signoff of release 1.0
.. ============================================================================

Run 026: make signoff of release 1.0
====================================

``make signoff SIGNOFF_JOBS=10`` ran from a clean checkout of commit
8f42520 (tag ``v1.0``), with ``build`` a new link to an empty folder and an
empty HOME, in 41 min 54 s. It rebuilt every stage from synthesis to the
views, ran the sign-off command with ``--record`` and then the project's
measurements and gate simulations. All passed.

1 Sign-off
==========

The sign-off report ends as follows (``build/signoff/full``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       61 of 61 items passed
   PASS  constrained  19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS troyes_dpll: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Project scripts
=================

The measurements that ``make signoff`` ran after the sign-off command gave:

.. code-block:: text

   all compared endpoints within 30 ps              (largest difference 10 ps)
   PASS slow: sys_clk insertion 2.231 ns over 6452 registers (mean 2.035), limit 2.7
   PASS slow: skew among unscheduled registers 0.368 ns (1.863 to 2.231), limit 0.6
   PASS typical: skew among unscheduled registers 0.308 ns, limit 0.6
   PASS fast: skew among unscheduled registers 0.254 ns, limit 0.6
   PASS schedule: 0 misses                           (largest difference 66 ps)
   PASS utilization 0.5749 (0.45 to 0.70)
   PASS hold buffers 6728 um2 (812 cells), 0.60% of standard-cell area (limit 8%)
   PASS scan shift of build/troyes_dpll/6_final.v, 8 chains, 8046 flops
   PASS reset X simulation of build/troyes_dpll/6_final.v, seed 1

``make view-check`` on the same layout afterwards compared the hand-off
models at an empty top with this sign-off run and passed with no miss: every
port within 10 ps at every corner but the AXI ports, which the models give
0.09 to 0.22 ns less slack because they cannot carry the clock
reconvergence credit of the cfg_clk divider path.

3 Figures before and after the closure
=======================================

The following table gives the figures of this run against those of the
first whole sign-off (run 016, RTL 18d3bc4, flow caacf0d).

======================================  ====================  ====================
figure                                  run 016               run 026
======================================  ====================  ====================
verdict                                 FAIL (27 passed)      PASS (29 passed)
setup, func, slow                       -0.836 ns             +0.069 ns
hold, func, fast                        +0.087 ns             +0.075 ns
hold, scan_shift, worst corner          -0.125 ns             +0.120 ns
capacitance                             one pin, 306.8 fF     met
flow against sign-off, worst endpoint   0.52 ns apart         10 ps apart
clock gates (flops behind them)         16 (456)              357 (3,164)
power, workload (clock)                 74.1 mW (34.8)        50.5 mW (24.8)
sys_clk insertion, slow                 2.290 ns              2.231 ns
mean cfg_clk against sys_clk, slow      +1.25 ns (run 020)    +0.66 ns
unscheduled skew, slow                  0.402 ns              0.368 ns
largest schedule difference             u_gains, 164 ps       66 ps
hold buffers                            508, 0.51%            812, 0.60%
global-route overflow                   23,899 tracks         1,670 tracks
die                                     2355.36 x 1472.10 um  2330.40 x 1456.98 um
IR drop                                 0.048%                0.061%
======================================  ====================  ====================

4 Not closed
============

Global routing ended 1,670 tracks over the adjusted capacity, 1,234 of them
on Metal4 over the datapath, and detailed routing closed with no violation.
The ECO stage rerouted 1,124 nets. DRC ran without the kit's extra rules,
as the configuration states.
