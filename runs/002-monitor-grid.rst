.. ============================================================================
.. 002-monitor-grid.rst - grid of the turned memory
.. ============================================================================

=================================
002 Grid of the turned memory
=================================

1 Cause
=======

``u_monitor`` stands turned by 90 degrees on the west edge, so its Metal4
supply strips lie along Metal5. Its first macro grid had TopMetal1 stripes of
its own (5 um wide at a 30 um pitch), joined to Metal4 by stacked vias. pdngen
clears the core grid over a macro grid that has stripes, and the memory's
stripes were left with no connection to the rest of the block.

::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 2 block pins.
    The largest: (10.080, 480.060) - (128.860, 1076.540) um
    [WARNING PDN-0259] Parts of the grid are cut off from the rest.

A Metal5 routing blockage over the memory, tried to keep the core's Metal5
off it, also stopped the stacked vias (PDN-0232, no shapes or vias).

2 Fix
=====

The memory's grid has no stripes of its own. It joins the core's TopMetal1
stripes above it to Metal4 by stacked vias, and pdngen keeps the core's
Metal5 off it. The core's TopMetal1 stripes have a pitch of 50 um and an
offset of 20 um, which puts VDD stripes at 20 and 70 um inside the VDDARRAY
band (the western 73 um of the turned memory), a third VDD stripe at 120 um,
and VSS stripes at 45 and 95 um.

The following table gives the memory's supply pins before and after the
change, as the floorplan check counts them.

=============  =====================  ===================
pin            before                 after
=============  =====================  ===================
VDD!           cut off from the core  52 of 52 strips
VDDARRAY!      cut off from the core  48 of 48 strips
VSS!           cut off from the core  52 of 52 strips
=============  =====================  ===================

Static IR drop was not analysed in this run.
