.. ============================================================================
.. 016-first-whole-signoff.rst - whole sign-off on the routed layout
.. ============================================================================

Run 016: whole sign-off on the routed layout
============================================

The whole sign-off ran on the routed layout of run 015 (RTL of commit
18d3bc4, flow of commit caacf0d), with ``signoff run
signoff/troyes_dpll.toml -D build=build/phys/final2 -j 12``, in 35 minutes,
in both modes at the slow, typical and fast corners. The kit's extra DRC
rules were left out, as at a release, after the two earlier runs spent over
forty minutes in them without finishing. The verdict line was:

.. code-block:: text

   SIGNOFF FAIL troyes_dpll (not signed off): 27 passed; failed: slack,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

The failing items are given in the following table. Each stands in
signoff/pending with its cause.

=============================== ==================================================
item                            figure
=============================== ==================================================
setup/func/slow_1p08V_125C      -0.836 ns, TNS -2.731 ns, 15 endpoints, all from
                                cfg_clk registers to sys_clk registers
hold/scan_shift (three corners) -0.125, -0.114 and -0.093 ns on reference toggle
                                paths
capacitance (slow, both modes)  rebuffer9465/X at 306.8 fF against 300 fF
record                          no recorded run yet
=============================== ==================================================

The other figures of the run are given in the following table.

=============================== ==================================================
figure                          value
=============================== ==================================================
setup slack, func               -0.836 slow, +0.624 typical, +0.881 fast (ns)
hold slack, func                +0.161 slow, +0.102 typical, +0.087 fast (ns)
setup slack, scan_shift         +8.80 slow (ns)
DRC                             0 markers (main rules; density not checked)
LVS                             12 of 12 items
router violations, antenna      0, 0
IR drop                         0.048% (0.58 mV), ideal supplies on every
                                TopMetal1 pin of the block
power, workload                 74.1 mW (clock 34.8 mW), typical corner
placed cells                    71,671
wire length                     7.36 m
=============================== ==================================================

The cfg_clk registers take their clock about 1.7 ns after the sys_clk
registers at the slow corner (cfg_clk arrival 3.46 ns against a sys_clk mean
of about 2.2 ns), because the cfg_clk tree hangs below the divider and its
buffer; the schedule moved the divider 0.94 ns early, which the 1.0 ns bound
allows, but not far enough. A shorter cfg_clk tree is the fix for the next
run. The shift-mode hold misses are on the toggle paths of three inputs,
where scan_clk reaches the reference roots earlier than the samplers.

The scan shift simulation (all eight chains, 8,046 flops, 0 wrong bits) and
the four-state reset simulation (no control output unknown from cycle 48)
passed on the routed netlist of the same layout.
