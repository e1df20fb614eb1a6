.. ============================================================================
.. 021-clock-gates-layout.rst - first layout with inferred clock gates
.. ============================================================================

Run 021: first layout with inferred clock gates
===============================================

The flow of commit ade155a (the clock gates of run 017, the ECO stage and
per-corner timing of run 020, the cfg_clk source moved to its registers)
ran from synthesis to the final timing in ``build/run021`` on 8 threads in
11 min 53 s. Sign-off ran ``--only slack,electrical,clocks`` and ``--only
power`` on the final layout, and ``scripts/check_schedule.py`` timed it
against the offsets derived at the clock tree.

1 Power
=======

The workload's power, read by sign-off's power check on the routed layout,
is given in the following table against run 016, the last layout without
inferred gates.

=======================  ================  ================
figure                   run 016           run 021
=======================  ================  ================
clock gates              16                357
registers behind gates   456               3,164
total power              74.1 mW           52.6 mW
clock network power      34.8 mW           26.7 mW
sequential power                           22.4 mW
=======================  ================  ================

2 Clock tree
============

.. code-block:: text

   MISS slow: sys_clk insertion 2.916 ns over 6452 registers (mean 2.624), limit 2.7
   PASS slow: skew among unscheduled registers 0.509 ns (2.407 to 2.916), limit 0.6

Run 016 had 2.290 ns. Each gated branch now holds the gate (0.32 ns at
slow) and a buffer that the tree builder put behind every gate, and the
builder delays the free registers to meet them: gated and free registers
both arrive at a median of 2.62 ns. The cfg_clk source now sits at the
middle of its registers, 0.4 mm from where placement had left it.

3 Timing and schedule
=====================

The ECO stage took func setup from -0.533 to +0.004 ns and scan shift
hold from -0.561 to +0.123 ns on the routed wires, but the final
extraction read -0.076 ns at slow on nine endpoints, for example:

.. code-block:: text

   u_clock_reset.ref_enable_sys[14]/Q -> ... -> hold27435 (dlygate4sd3)
     -> hold27436 -> hold27437 -> hold27514 -> hold27703
     -> g_ref[14].u_ref.cnt[11]/D    slack -0.070 (flow)  -0.076 (sign-off)

The delay cells on that func path were put there by hold repair in scan
shift. Shift stores no flop's D pin, yet the kit checks D hold with no
condition on the scan enable, so every such check was repaired as if it
were real. The schedule check found history 1 and 3 routed 0.23 to 0.31 ns
earlier than their aim, and the divider at -1.135 ns, past the 1.0 ns
bound; the tap chains had been aimed before the reference chains, the scan
feed and repair moved the cells.

4 Fixes that followed
=====================

* The scan shift SDC removes the hold check on every scan flop's D pin, in
  that mode alone, with the proof above it.
* The taps are aimed again at the end of the clock-tree stage, and on
  extracted wires in the ECO stage.
* Global routing ended 40,517 tracks over the adjusted capacity with the
  old adjustments (0.65 on Metal2), while detailed routing closed with no
  violation. ``scripts/route_usage.py`` measured the fill that detailed
  routing reached, which gave the adjustments of run 023.
