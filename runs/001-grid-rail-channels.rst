.. ============================================================================
.. 001-grid-rail-channels.rst - Metal5 stripes over the rails
.. ============================================================================

=====================================
001 Metal5 stripes over the rails
=====================================

1 Cause
=======

The first grid had core Metal5 stripes 2.0 um wide at a 50 um pitch, with
Metal1 rails joined to the TopMetal1 stripes by stacked vias. This run used
the development top (the real ports and the eight memories, with logic of
its own), before the RTL top existed. pdngen stopped with PDN-0179, because
Metal5 runs along the rows: a rail lying under a Metal5 stripe of the other
net could not take a via stack anywhere along its length.

::

    [WARNING PDN-0178] Remaining channel (0.0000, 177.4400) - (2100.4800, 193.0000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A stripe centred on a rail of its own net, joined to Metal1 directly, built
the grid but gave via arrays 2,100 um long on Metal2 to Metal4, which would
close every vertical track across that row.

2 Fix
=====

The core Metal5 stripes are 1.6 um wide and stand in the middle of a row,
with a pitch of 14 rows (52.92 um) and an offset of 7.5 rows. They touch no
rail, and each rail reaches TopMetal1 at every TopMetal1 stripe.

The following table gives the grid before and after the change.

=========================  ==================  ==================
item                       before              after
=========================  ==================  ==================
Metal5 stripe              2.0 um, 50 um       1.6 um, 52.92 um
rails left unconnected     51 channels         0
pdngen                     PDN-0179            built
=========================  ==================  ==================

Static IR drop was not analysed in this run.
