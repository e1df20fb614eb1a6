.. ============================================================================
.. 034-release-1v1-rebuilt.rst - release 1.1 rebuilt from its commit
.. ============================================================================

Run 034: release 1.1 rebuilt from its commit
============================================

Once rtl/ held the RTL of the release being made, release 1.1 was rebuilt
once from its own commit, as the README describes for every earlier release.
The tree of commit 07bf3e4 was written by ``git archive`` into
``build/releases/1v1/`` and its own ``make signoff`` was run there with
``SIGNOFF_JOBS=4 THREADS=4``, an empty HOME and a bare PATH, beside other
jobs on the machine. The make of that commit builds the 1.0 floorplan from
its own rtl/, applies its estimator patch, and runs the 1.1 flow, the sign-off
command and the project's scripts.

The run took 101 min 48 s. The sign-off gave ``SIGNOFF PASS troyes_dpll_1v1``
with 29 checks passed (lock not applicable, since the tree stands outside
the working folder), and the project's scripts all passed.

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS schedule: 0 misses
   PASS utilization 0.5810 (0.45 to 0.70): cells 1146897 um2 (68316 instances)
   PASS hold buffers 6740 um2 (786 cells), 0.59% of standard-cell area (limit 8%)
   PASS scan shift of build/troyes_dpll_eco/6_final.v, 8 chains, 8132 flops (73 s)
   PASS reset X simulation of build/troyes_dpll_eco/6_final.v, seed 1 (4 s)

The sixteen figures that the sign-off recorded (synthesized cells 52,455,
setup slack +0.118 ns, hold slack +0.122 ns, power 56.22 mW, wire length
7.907 m and the rest) are identical to those of run 031, so the release
rebuilds exactly from its commit. Its synthesized netlist and placed
layout are the reference of the 1.2 netlist and layout comparisons.
