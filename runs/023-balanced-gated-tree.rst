.. ============================================================================
.. 023-balanced-gated-tree.rst - gated banks first, layer adjustments measured
.. ============================================================================

Run 023: gated banks first, and layer adjustments from measured fill
====================================================================

The flow of commit bb55728 ran in ``build/run023`` (8 threads): bank trees
behind clock gates built before the root trees, the taps aimed again after
repair and once more in the ECO stage, global-route adjustments from the
routed fill of run 021, and routability-driven placement.

1 Global routing
================

``scripts/route_usage.py`` on the routed DEF of run 021 read the share of
each layer's tracks that detailed routing had filled, gcell by gcell (7.2 um):

.. code-block:: text

   layer     gcells   mean    p90    p99  p99.9    max
   Metal2     42878   0.32   0.60   0.79   0.93   1.00
   Metal3     43034   0.40   0.59   0.73   0.83   0.97
   Metal4     41997   0.50   0.93   1.07   1.14   1.20
   Metal5     44624   0.33   0.58   0.76   0.87   0.97

Detailed routing had filled 93% of Metal2's tracks in the fullest 0.1% of
gcells with no violation, against the 35% that an adjustment of 0.65
allowed. The adjustments became 0.05, 0.15, 0.05 and 0.15 on Metal2 to
Metal5. Global routing then ended 1,623 tracks over, against 40,517 in run
021, spread over the datapath between x = 700 and 1,400 um, almost all on
the vertical layers; detailed routing closed with no violation.

2 Clock tree and reference chains
=================================

The tree balanced every register at a median of 2.83 ns at the clock-tree
stage. The taps met their aim within 50 ps there. After routing the ECO
stage moved five taps that were 0.10 to 0.18 ns early. The toggle window
missed at slow on 16 endpoints (worst -0.179 ns): the reference chains,
sized on estimated wires, left each toggle register 0.1 to 0.7 ns after its
samplers once routed.

.. code-block:: text

   ref_clk15 toggle 3.263 ns, samplers 2.789 ns, chain 20 buffers   (extracted, slow)

3 Fixes that followed
=====================

* The ECO stage rebalances each reference chain on extracted wires, which
  took the same routed layout from -0.172 to +0.012 ns in its own timing
  (``build/eco_tap2``). The final extraction then read -0.130 ns on the
  datapath's accumulator paths, which the reroute of the ECO's changes had
  slowed by 0.142 ns; the ECO's setup repair keeps that as a margin.
* A buffer of the tree may drive 1,200 um of trunk in place of 400: the
  tree's repeaters were most of its 2.8 ns (run 024).

A band at half density in front of every SRAM pin face, tried on one
placement, raised the global-route overflow at placement from 1,225 to
1,573 tracks and was dropped.
