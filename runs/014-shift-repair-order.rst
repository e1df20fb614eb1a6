.. ============================================================================
.. 014-shift-repair-order.rst - shift hold repair after func repair
.. ============================================================================

Run 014: shift hold repair after func repair
============================================

The flow of run 013 was run from synthesis on the placement of the current
stitch (commit d729431), with hold repair in scan shift both at the end of
the clock tree stage and in the route stage, after the func repair at global
route. The layout routed clean, but func setup on extracted wires failed by
1.04 ns on 480 endpoints, all on the SRAM read path:

::

    g_history[2].u_history.u_macro/A_DOUT[22]        5.333    6.549
    rebuffer26237/Y (sg13g2_inv_1)                   1.488    8.037
    rebuffer26238/Y (sg13g2_inv_1)                   1.605    9.642
    -1.042   slack (VIOLATED)

1 Cause
=======

In shift every path has 40 ns of setup, so the hold repair there was free
to shrink the cells that func's setup repair had sized up on the read
paths. In the route stage nothing repaired func after it.

2 Fix
=====

Shift hold is repaired once, at the end of the clock tree stage, and
without shrinking any cell (``-skip_size_down``). The route stage then
repairs func setup and hold at global route as before, and
``flow/report.tcl`` reports both modes on the final database.

The flow was then run again from the same placement, and the whole
sign-off ran on that layout (``--out build/signoff/full2``). The results
of the two builds are given in the following table.

===============================  ================  ================
figure                           shift repair      shift repair
                                 in both stages    once, no shrink
===============================  ================  ================
func setup WNS, slow, flow        -1.042 ns         -0.250 ns
func setup WNS, slow, sign-off    not run           -0.157 ns
func TNS, slow, sign-off          not run           -1.229 ns
shift hold, sign-off              not run           -0.070 ns
router violations                 0                 0
hold cells                        not counted       685 (0.85%)
===============================  ================  ================

In full2 the crossings, clocks (61 of 61), LVS, routing, antenna, IR (0.06%
static drop on VDD) and power checks passed. The 18 setup misses and the
shift hold misses are all on the toggle paths, on which hold repair had put
delay cells, at the fast corner in func and in shift. Run 015 takes those
paths out of both repairs' reach.
