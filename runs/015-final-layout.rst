.. ============================================================================
.. 015-final-layout.rst - layout of the current RTL with the schedule
.. ============================================================================

Run 015: layout of the current RTL with the schedule
====================================================

The flow of commit caacf0d ran from synthesis of the current RTL (commit
18d3bc4) twice, each time in a build folder of its own on 8 threads, in 11
to 12 minutes:
``build/phys/final`` with the taps aimed 0.25 ns late for an expected
routing shift (``tap_route_shift``), and ``build/phys/final2`` with no such
allowance, which is the committed setting. Sign-off ran ``--only
slack,electrical,clocks`` on both (``-D layout=...``); its whole run was not
repeated on either.

1 Layout
========

Both builds routed with no router violation and no antenna fault. Global
routing of the second ended 23,899 tracks over the adjusted capacity of
17,591 gcell edges (0.3% of the die above 100%), all with free tracks. The
figures of the two builds are given in the following table.

==================================  ==============  ==============  ============
figure                              final           final2          limit
==================================  ==============  ==============  ============
die (um)                            2355 x 1472     2355 x 1472
utilization                         0.568           0.568           0.45 - 0.70
standard cells (um2)                1,145,276       1,144,095
hold buffers                        494 (0.52%)     508 (0.51%)     8%
sys_clk insertion, slow             2.266 ns        2.290 ns        2.7 ns
skew, unscheduled, slow             0.382 ns        0.402 ns        0.6 ns
SRAM offsets, slow                  -0.48 to -0.64  -0.74 to -1.01  see 2
divider offset, slow                -0.57 ns        -0.94 ns        -0.90 +- 0.15
==================================  ==============  ==============  ============

2 Schedule
==========

In the second build every scheduled sink met its slow, typical and fast
offset within 0.150 ns, except ``u_gains`` at the slow corner (-1.014 ns
against -0.850). The typical and fast offsets of the schedule are those of
this build. The first build's taps came out 0.2 to 0.35 ns short, because
its tree did not grow in routing as run 014's had.

3 Timing
========

The following table gives the worst slacks as the flow's extraction and as
sign-off read them.

============================  ==============  ==============  ==============
check                         final2, flow    final2, sign-   final, sign-
                                              off             off
============================  ==============  ==============  ==============
setup, func, slow             -0.312 ns       -0.836 ns (15)  -0.393 ns (9)
hold, func                    +0.065 ns       met             met
hold, shift, worst corner     -0.047 ns       -0.125 ns (11)  -0.019 ns (2)
capacitance                                   1 pin, 307 fF   1 pin, 324 fF
clocks                                        met             met
============================  ==============  ==============  ==============

The setup misses run from cfg_clk registers into sys_clk registers, for
example from ``u_clock_reset.u_cfg_reset.u_sync.second_stage`` to
``u_registers.staged_high_strb[2]``, where the cfg_clk register sees its
clock 1.7 ns after the sys_clk one. The tree builder had led the divider by
1.6 ns to line the two clocks up, and the schedule holds every offset to
1.0 ns. The shift hold misses are all on toggle paths, which repair leaves
alone to keep their func window.

4 Open items
============

The cfg_clk to sys_clk setup needs either a shorter cfg_clk tree or a
divider offset beyond 1.0 ns. The toggle paths need more delay on the
scan_clk feed into the reference roots than the three buffers given. The
whole sign-off of the final layout, with DRC, was not run.
