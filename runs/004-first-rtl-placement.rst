.. ============================================================================
.. 004-first-rtl-placement.rst - first placement of the RTL top
.. ============================================================================

==================================
004 First placement of the RTL top
==================================

1 Cause
=======

This was the first run on the RTL top, with the RTL of commit 8fdc60d. The
netlist is far larger than the plan's estimate, so the outline that the
floorplan derives at 52% utilization is larger too.

::

    Note: [FLOW-040] 59663 cells, 7705 of them registers, area 1524158.5
    scan swap: 7705 flops replaced by their scan twins
    scan stitch: 7705 flops on 8 chains, 25 lockup latches

At placement the only failing path ran from ``scan_in[0]`` to the scan input
of the first flop of chain 0, a falling-edge toggle sampler, which the
functional mode times although ``scan_en`` is 0 there. Its input delay of
3.75 ns left half a cycle less the sampler's setup time.

::

    Startpoint: scan_in[0] (input port clocked by sys_clk)
    Endpoint: g_ref[4].u_ref.u_sample_fall.first_stage$_DFF_P_
              (rising edge-triggered flip-flop clocked by sys_clk')
                                         3.199   data required time
                                        -3.850   data arrival time
                                        -0.651   slack (VIOLATED)

2 Fix
=====

The functional SDC gives ``scan_in`` an input delay of 1 ns, since nothing
reads it while ``scan_en`` is 0. The stitch ends every chain on a sys_clk
register that is no synchronizer stage, so ``scan_out`` keeps a sys_clk
budget of half a period.

The following table gives the run before and after the change. The second
run is on the RTL of the working tree at commit 6da4c57, which had moved on
meanwhile.

=============================  =================  =================
item                           before             after
=============================  =================  =================
cells (without buffers, ties)  59663 (54958)      59216 (54087)
standard cell area (um2)       867068             866395
die (um)                       2345.76 x 1468.32  2348.64 x 1468.32
WNS at placement (ns)          -0.651             0.000
TNS at placement (ns)          -0.651             0.000
=============================  =================  =================

The cell count is about 1.8 times the plan's 30,000, and the standard-cell
area (0.87 mm2) 1.3 times the plan's 0.65 mm2; the RTL was not changed for
it. Hold was not repaired, since the clock tree is not built at this stage.
