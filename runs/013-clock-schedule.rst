.. ============================================================================
.. 013-clock-schedule.rst - scheduled taps, reference insertion, scan feed
.. ============================================================================

Run 013: scheduled taps, reference insertion and the scan_clk feed
==================================================================

The fixes named in run 012 were tried on the placement of run 012, in a
scratch build folder, one clock tree stage (about 2.5 minutes) at a time.
Each trial below decided one part of the present ``flow/cts.tcl``.

1 SRAM and divider taps
=======================

One tap buffer on a low tree net could not bring the far SRAMs early
enough. Chains of buffers from upper nets were tried next. Chains hung on
the root mux's own net loaded it with 0.49 pF, so that the mux took 1.27 ns
and delayed the whole tree:

::

    u_clock_reset.u_sys_clock_mux.u_cell/X (sg13g2_mux2_2)   1.268   1.671
    sram_clock_tap6_228826/X (sg13g2_buf_8)                  0.515   2.187

The chain's head now stands at the tree net's nearest pin, so the tree
drives no long wire, and the chain is of ``sg13g2_buf_16`` cells, one for
each 700 um. Each chain moves up or down the tree for up to four rounds
until its sink is within 60 ps of the slow-corner target. The divider of
cfg_clk is a scheduled group too, held to 0.9 ns early instead of the
1.6 ns that the tree builder gave it.

The following table gives the error of the tap against the target, at
placement, in the three trials.

=================  ==============  ==============  ==============
SRAM               one buffer      chains, 400 um  chains, 700 um
=================  ==============  ==============  ==============
g_history[0]       +0.64 ns        +0.82 ns        -0.04 ns
g_history[1]       +0.65 ns        +0.96 ns        -0.11 ns
u_chan_state       +0.64 ns        +0.30 ns        -0.12 ns
u_estimator        +0.48 ns        +0.02 ns        +0.22 ns
u_gains            +1.28 ns        +0.41 ns        +0.02 ns
=================  ==============  ==============  ==============

2 Reference tree insertion
==========================

The reference trees were 0.8 ns long against 2.2 ns for sys_clk. Each now
gets 10 to 15 ``sg13g2_buf_2`` cells behind its root mux. Aimed at sys_clk's
mean latency, the toggle path missed its window by 0.094 ns, because the
two samplers of each input are clocked 0.4 ns before that mean:

::

    2.326    2.326   clock network delay (propagated)     toggle
    1.865    3.465   clock network delay (propagated)     sampler
   -0.094   slack (VIOLATED)

The chain is now aimed 0.15 ns before the samplers of its own input, which
leaves the window's lower edge to hold repair at about 0.25 ns and needs no
delay cell on any toggle path.

3 scan_clk feed
===============

The feed was rebuilt by the tree builder with scan_clk as a flow-only clock
and ``test_mode`` at 1, which reached the 18 root muxes within the tree's
own skew. Repair then sized the 19 feed buffers down to ``sg13g2_buf_1``,
since in func they carry data, and the feed took 4.2 ns to the sys_clk mux.
The feed buffers are now kept from repair (``setDoNotTouch``). Hold repair
in shift then needed 368 buffers instead of 1,504.

4 Modes
=======

Timing a second mode in one session failed silently: the first mode named
replaces the default one and keeps its corners, and any later mode has no
corner and is not timed (``STA-3373``). The flow therefore repairs shift
hold once, at the end of the clock tree stage, and ``flow/report.tcl`` times
the final database in func and then in shift.
