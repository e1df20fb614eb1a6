.. ============================================================================
.. 003-keepout-guard.rst - grid ends in the keep-out
.. ============================================================================

===============================
003 Grid ends in the keep-out
===============================

1 Cause
=======

The keep-out of the neighbouring PLL was a placement blockage and a routing
blockage on every layer, and the rows ended at its edge. The floorplan check
found 21 TopMetal1 stripes ending 0.86 um inside it: the last rail below the
keep-out lies on its south edge, and each stripe runs past that rail to cover
its via stack.

::

    MISS  keep-out holds no grid shape (21 wires, 0 vias)
    VDD TopMetal1 (2068.46, 1.06, 2073.46, 874.88)

2 Fix
=====

The blockages and the cut of the rows reach 2 um past the keep-out on its
west and south sides (``keepout_guard``). The last rail then stands below
the keep-out, and the stripe ends with it.

The following table gives the check before and after the change.

==============================  ============  ============
item                            before        after
==============================  ============  ============
grid wires in the keep-out      21            0
cells in the keep-out           0             0
floorplan check                 1 miss        0 misses
==============================  ============  ============
