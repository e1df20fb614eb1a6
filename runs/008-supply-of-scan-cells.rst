.. ============================================================================
.. 008-supply-of-scan-cells.rst - supply pins of the lockup latches
.. ============================================================================

=====================================
008 Supply pins of the lockup latches
=====================================

1 Cause
=======

A static drop analysis of the placed design (``analyze_power_grid`` on each
rail, with the default activity of the slow corner) found 50 cells that draw
no current: the 25 lockup latches and their 25 tie cells, which the stitch
adds after the grid stage had joined every supply pin to its net.

::

    [WARNING PSM-9092] 50 instances have power and draw no current from VDD: they are
    unplaced, or their supply pin isn't connected to the net that feeds it. The first is scan_lockup_0_0.

The floorplan check did not look at standard-cell supply pins then.

2 Fix
=====

The placement stage joins supply pins to their nets again after the stitch
and the repairs, and the floorplan check now holds every cell to VDD and
VSS. On the DEF before the fix it reported the 100 missing pins; after it,
none.

The following table gives the analysis before and after. The drop is an
estimate at placement, with the default activity and 23.9 mW, not sign-off's
workload.

==========================  ==============  ==============
item                        before          after
==========================  ==============  ==============
cells without supply        50              0
VDD drop (mV, %)            7.9, 0.73       7.9, 0.73
VSS rise (mV, %)            8.9, 0.83       8.9, 0.83
floorplan check             1 miss          0 misses
==========================  ==============  ==============
