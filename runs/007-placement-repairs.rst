.. ============================================================================
.. 007-placement-repairs.rst - macro output loads and lockup crossings
.. ============================================================================

=====================================================
007 Macro output loads and lockup crossings
=====================================================

1 Cause
=======

The placed RTL top met setup, but six outputs of ``g_history[2]`` broke the
kit's 0.064 pF load limit of ``A_DOUT``: setup repair had sized the only
load of each up after the electrical repair had run.

::

    g_history[2].u_history.u_macro/A_DOUT[31]    0.06    0.18   -0.11 (VIOLATED)

The report also showed paths from lockup latches of one reference root to
the scan input of the next root's flop timed as crossings between two
reference clocks, which the functional mode never uses.

::

    Startpoint: scan_lockup_2_0 (negative level-sensitive latch clocked by ref_clk3)
    Endpoint: g_ref[10].u_ref.ratio_last[2]$_DFFE_PP_

2 Fix
=====

The electrical repair runs again after setup repair, before legalization.
The functional SDC bounds paths from the lockup latches by one ref_clk
period and leaves them no hold check, with its reason written above.

The following table gives the three runs: the first, the one with the second
electrical repair, and the one with the lockup bounds, for which synthesis
ran again on the RTL of commit 6e969bd because the SDC had changed.

==============================  ============  ============  ================
item                            first         repair        lockup bounds
==============================  ============  ============  ================
A_DOUT load misses              6             0             0
WNS / TNS at placement (ns)     0.0 / 0.0     0.0 / 0.0     -0.145 / -0.145
worst hold at placement (ns)    -0.636        -0.636        -0.646
instances placed                not counted   70777         71527
floorplan check                 0 misses      0 misses      0 misses
equivalence                     not run       exit 0        exit 0
==============================  ============  ============  ================

The one failing path of the second run goes from ``u_axi_slave.write_pending``
(cfg_clk) to ``u_registers.gains_req_wdata[25]`` (sys_clk), with an
``sg13g2_o21ai_1`` driving 0.111 pF for 1.415 ns; it is within the 0.375 ns
allowed at placement. Hold is not repaired before the clock tree.
