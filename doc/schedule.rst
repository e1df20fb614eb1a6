.. ============================================================================
.. schedule.rst - Troyes-DPLL clock-skew schedule for hand-off
.. ============================================================================

======================================
Troyes-DPLL clock-skew schedule
======================================

1 Clock tree and schedule
=========================

sys_clk (7.5 ns) enters at the south-centre pin, passes the test clock mux and
reaches its edge-triggered registers through a balanced buffer tree.
Nine groups of sinks are built off that balance point on purpose: the clock
pins ``A_CLK`` of the eight SRAMs and the clock pin of the cfg_clk divider.
Each scheduled sink leaves the tree before it is built and is hung afterwards
on a chain of ``sg13g2_buf_16`` tap buffers, one buffer for each 700 um, from
the tree net whose arrival brings the sink nearest its slow-corner target.

An offset is the mean clock arrival at a group's sinks less the mean at the
clock's unscheduled registers, negative for an early clock. A register on
the inverted clock is counted half a period back. The specification's limits
are given in the following table.

===================================  ===========================  ============
figure                               corner                       limit
===================================  ===========================  ============
insertion delay, unscheduled         slow                         2.7 ns
skew among unscheduled registers     every corner                 0.6 ns
any offset against nominal           every corner                 1.0 ns
routed offset against its target     every corner                 0.150 ns
hold cells                           final layout                 8% of
                                                                  standard-cell
                                                                  area
===================================  ===========================  ============

The target of the slow corner is the schedule's offset. The targets of the
typical and fast corners are derived for each layout at the clock-tree
stage, because a tap chain's delay scales with the corner by a factor of its
own and no single figure holds at every corner within 150 ps.

Unless a table says otherwise, figures come from layout sched_dev (flow of
commit 98f452a, previous netlist), which is the routed build of the netlist
before clock gating. Its clock-tree stage ran with the constraints of commit
e6bb717, which differ from those of 98f452a only in the fine-code input
delays. The routed parasitics are the open timer's extraction, scaled per
corner as sign-off scales them (capacitance 1.12, 1.00 and 0.88). The figures
can be replaced from the release run by the scripts of section 7.

2 Scheduled groups
==================

The groups, their sinks and their tap chains in layout sched_dev are given
in the following table. Every group is on sys_clk.

================  ==========================================  ==========
group             sink                                        tap chain
================  ==========================================  ==========
sram_history0     ``g_history[0].u_history.u_macro/A_CLK``    2 buffers
sram_history1     ``g_history[1].u_history.u_macro/A_CLK``    2 buffers
sram_history2     ``g_history[2].u_history.u_macro/A_CLK``    1 buffer
sram_history3     ``g_history[3].u_history.u_macro/A_CLK``    1 buffer
sram_chan_state   ``u_chan_state.u_macro/A_CLK``              2 buffers
sram_estimator    ``u_estimator.u_macro/A_CLK``               2 buffers
sram_gains        ``u_gains.u_macro/A_CLK``                   1 buffer
sram_monitor      ``u_monitor.u_macro/A_CLK``                 2 buffers
cfg_divider       ``u_clock_reset.cfg_divider$_DFF_P_/CLK``   1 buffer
================  ==========================================  ==========

3 Offsets
=========

3.1 Slow corner
---------------

The slow offsets are design choices and stand in the schedule. The SRAMs are
scheduled 0.850 ns early because of the macros' input hold times at the slow
corner (Troyes-DPLL specification, section 11), which would otherwise take
delay cells on about 540 pins. The early clock costs setup only on the
address, write-data and AXI paths into the macros, which have several ns in
hand, and adds to the slack of the read path (``A_CLK`` to ``A_DOUT`` to a
register), which binds at the slow corner. The divider is scheduled 0.900 ns
early, so that cfg_clk, which starts at the divider's output and crosses its
own clock-to-output and tree, reaches its registers near the sys_clk registers
on both crossings. The 1.0 ns bound keeps cfg_clk somewhat behind sys_clk.

3.2 Typical and fast corners
----------------------------

The typical and fast offsets come from the tap chains' cell and wire delays
at the clock-tree stage. ``flow/schedule_offsets.tcl`` times ``4_cts.odb``
after the tree and its repairs, one corner a session with that corner's
libraries alone, with placement wire estimates scaled per corner and the
functional constraints of the built tree, and writes
``4_cts_offsets_CORNER.csv``. It reads arrivals by the rules of the routed
check. Its slow figure is the check that the taps met their aim.

The offsets are given in the following table, in ns. The derived figures
rest on placement wire estimates, so they are estimates of the routed tree.

================  ==========  ==========  ==========  ==========
group             slow,       slow,       typical,    fast,
                  schedule    derived     derived     derived
================  ==========  ==========  ==========  ==========
sram_history0     -0.850      -0.790      -0.486      -0.326
sram_history1     -0.850      -0.810      -0.506      -0.344
sram_history2     -0.850      -0.753      -0.475      -0.323
sram_history3     -0.850      -0.857      -0.537      -0.365
sram_chan_state   -0.850      -0.843      -0.530      -0.361
sram_estimator    -0.850      -0.717      -0.452      -0.308
sram_gains        -0.850      -0.880      -0.533      -0.349
sram_monitor      -0.850      -0.753      -0.454      -0.299
cfg_divider       -0.900      -0.966      -0.627      -0.440
================  ==========  ==========  ==========  ==========

The mean arrival at the 6,452 unscheduled registers at the clock-tree stage is
2.075 ns at slow, 1.343 ns at typical and 0.932 ns at fast. An offset keeps
0.61 to 0.65 of its slow value at typical and 0.40 to 0.46 at fast. The
derived slow offsets lie within 0.133 ns of the schedule (u_estimator). The
tree stage's last round of tap moves is not timed again before the stage ends,
and the reference insertion, the scan_clk feed and the repairs come after it,
so the aim at the slow corner is met only to about that figure.

4 Justifying paths
==================

``flow/schedule_slack.tcl`` times the routed layout of one corner with its
scaled parasitics, first as routed and then with every scheduled sink moved
to the mean late arrival of the unscheduled registers. The move is an
assigned delay on the wire into each sink, so that the clock stays
propagated with its derates and pessimism removal, and cfg_clk follows the
divider. Both timings keep the hold cells that repair inserted for the
scheduled tree, so a layout built without offsets would carry more of them.

4.1 SRAM clocks
---------------

The path that justifies each SRAM group is hold from the registers into
``A_ADDR``, ``A_DIN`` and ``A_BM``. Its worst slack is given in the following
table in ns, with the offset (with) and without it. Write data binds in
every case.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  with      without   with      without   with      without
================  ========  ========  ========  ========  ========  ========
sram_history0     +0.853    -0.063    +0.483    -0.101    +0.304    -0.097
sram_history1     +0.924    +0.101    +0.530    +0.023    +0.323    -0.018
sram_history2     +0.918    +0.089    +0.564    +0.038    +0.366    +0.007
sram_history3     +1.039    +0.080    +0.621    +0.009    +0.393    -0.026
sram_chan_state   +0.522    -0.384    +0.307    -0.263    +0.187    -0.199
sram_estimator    +0.314    -0.427    +0.164    -0.301    +0.087    -0.226
sram_gains        +0.662    -0.406    +0.422    -0.262    +0.277    -0.193
sram_monitor      +0.574    -0.302    +0.352    -0.200    +0.225    -0.150
================  ========  ========  ========  ========  ========  ========

The other paths that the SRAM clocks move are given in the following table,
as the worst slack over the eight SRAMs in ns. The controls are ``A_MEN``,
``A_WEN`` and ``A_REN``. The read path gains what the inputs' setup pays,
and at the slow corner it would miss without the offset (``g_history[2]``,
read bit 0).

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
hold into A_ADDR            +0.544    -0.256    +0.305    -0.193    +0.176    -0.160
hold into the controls      +0.881    +0.140    +0.515    +0.050    +0.319    -0.016
setup into the inputs       +1.408    +2.234    +3.818    +4.336    +5.156    +5.480
setup of the read path      +0.469    -0.360    +3.269    +2.742    +4.834    +4.476
hold of the read path       +4.157    +5.021    +2.417    +2.969    +1.429    +1.793
==========================  ========  ========  ========  ========  ========  ========

4.2 cfg_clk divider
-------------------

The path that justifies the divider's offset is the crossing between cfg_clk
and sys_clk registers in both directions. Its worst slack is given in the
following table in ns.

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
cfg_clk to sys_clk, setup   +0.279    -0.736    +3.036    +2.379    +4.611    +4.156
cfg_clk to sys_clk, hold    +2.031    +2.949    +1.179    +1.773    +0.690    +1.102
sys_clk to cfg_clk, setup   +2.498    +3.416    +4.400    +4.994    +5.465    +5.877
sys_clk to cfg_clk, hold    +0.392    -0.623    +0.250    -0.406    +0.183    -0.272
==========================  ========  ========  ========  ========  ========  ========

The worst cfg_clk to sys_clk setup path ends at
``u_registers.gains_req_wdata[28]`` at every corner, and the worst sys_clk
to cfg_clk hold path at ``u_axi_slave.s_axi_rdata[4]`` (slow and typical)
and at the removal check of ``u_registers.chan_cfg[7][6]`` (fast).

5 Routed arrivals
=================

``scripts/check_schedule.py`` times the routed DEF in the open timer, one
session a corner, and holds each routed offset to the schedule at slow and
to the derived offset at typical and fast. The insertion delay and skew of
the unscheduled registers are given in the following table.

========  ===============  ==========  ==========  ========
corner    insertion (ns)   mean (ns)   skew (ns)   result
========  ===============  ==========  ==========  ========
slow      2.454            2.144       0.466       met
typical   1.573            1.367       0.314       met
fast      1.065            0.929       0.213       met
========  ===============  ==========  ==========  ========

The routed offsets and their difference from the target of section 3 are
given in the following table in ns.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  routed    differ.   routed    differ.   routed    differ.
================  ========  ========  ========  ========  ========  ========
sram_history0     -0.916    -0.066    -0.583    -0.097    -0.400    -0.075
sram_history1     -0.823    +0.027    -0.507    -0.001    -0.340    +0.004
sram_history2     -0.828    +0.022    -0.526    -0.051    -0.358    -0.035
sram_history3     -0.960    -0.110    -0.612    -0.074    -0.419    -0.054
sram_chan_state   -0.906    -0.056    -0.570    -0.040    -0.386    -0.025
sram_estimator    -0.741    +0.109    -0.465    -0.013    -0.313    -0.005
sram_gains        -1.069    -0.219    -0.684    -0.151    -0.470    -0.121
sram_monitor      -0.876    -0.026    -0.552    -0.097    -0.375    -0.076
cfg_divider       -1.015    -0.115    -0.657    -0.029    -0.455    -0.016
================  ========  ========  ========  ========  ========  ========

The check fails on this layout with three misses. ``u_gains`` is 0.219 ns
past its slow target and beyond the 1.0 ns bound, and 0.151 ns past its
typical target. The divider is within its tolerance at slow but 1.015 ns
early, beyond the bound. From the clock-tree estimate to the routed
extraction, the mean of the unscheduled registers rose by 0.07 ns at slow
and six of the nine scheduled sinks moved earlier, so almost every difference
is negative. The ``u_gains`` sink, one buffer below a level-2 tree net,
moved most (0.13 ns earlier at slow).

6 Hold
======

6.1 Hold moved by the early clocks
----------------------------------

Without the offsets, write-data hold into the SRAMs fails at every corner,
by up to 0.427 ns at slow (u_estimator). With them, the least hold slack
into the SRAMs lies on address and write data at the fast corner, where the
chains give only 0.30 to 0.47 ns of routed offset. Write data keeps 0.087 to
0.393 ns there and address 0.176 to 1.016 ns, against 0.314 to 1.039 ns and
0.544 to 3.043 ns at slow. The fast corner is therefore where hold repair,
which aims at a margin of 0.1 ns, has to place cells on SRAM address and
write data, although the names of those cells do not show the corner
(section 6.2). The early clocks also move hold onto the read path, whose
slack falls by 0.28 to 0.43 ns at fast and stays at 1.43 ns or more. The
early divider moves hold onto the cfg_clk to sys_clk paths, which keep
0.690 ns at fast.

6.2 Hold cells
--------------

Hold repair names every cell it inserts ``hold<N>``, numbered by one counter
in each session, and ``scripts/check_utilization.py`` counts every such cell
against the budget. The names tell the stage (by the stage's own DEF) but
not the mode or corner. Within a stage, the numbers run in the order of the
repairs, so the counts of each repair in the stage's log split the stage by
mode. The corner is not told, since the clock-tree, routing and ECO stages
repair with slow and fast loaded together (placement times the slow corner
alone). The cells by stage and mode are
given in the following table. The ECO rows come from a test run of the ECO
stage on this routed layout (layout eco_dev). That stage also resized hold
cells of the clock-tree stage, whose shift cells grow from 2,003 to 3,119 um2
there.

=================  ========  ======  ===========  ===========
stage              mode      cells   area (um2)   share
=================  ========  ======  ===========  ===========
placement          func      20      234
clock tree         func      198     2,765
clock tree         shift     201     2,003
routing            func      39      305
sched_dev, total             458     5,307        0.46%
ECO                func      342     2,562
ECO                shift     658     6,784
eco_dev, total               1,458   15,785       1.37%
=================  ========  ======  ===========  ===========

The placement cells come from setup repair, which inserts a hold cell where
it mends hold on the way. The share is of the standard-cell area (1,143,330
um2 in sched_dev, 1,153,904 um2 in eco_dev), against the 8% budget.

The pins that the hold cells drive, through any hold cells behind them, are
given in the following table for layout sched_dev. A scan input is timed
mostly in shift, the other pins in func.

=====================  ======  ===========
pins driven            cells   area (um2)
=====================  ======  ===========
SRAM address           14      145
SRAM write data        49      553
SRAM controls          4       62
register D             273     3,110
scan input (SCD)       36      370
logic gate inputs      82      1,067
=====================  ======  ===========

7 Figures and how they are made
===============================

The scripts of the following table regenerate every figure above from a
build folder (``FLOW_DIR``). The two flow scripts are timing sessions of the
place-and-route tool for one corner (``REPORT_CORNER``), like the final
timing, and take about 20 s each.

==================================  ==============================================
script                              writes
==================================  ==============================================
``flow/schedule_offsets.tcl``       ``4_cts_offsets_CORNER.csv`` (section 3)
``flow/schedule_slack.tcl``         ``6_final_schedule_slack_CORNER.csv``
                                    (section 4)
``scripts/check_schedule.py``       routed offsets and verdict (section 5)
``scripts/check_utilization.py``    hold cells by stage and pin (section 6)
==================================  ==============================================

For layout sched_dev, the typical corner's scaled parasitics were written
with a scale of 1.00 from the nominal extraction, as the final timing
writes them, since the build predates the typical report. The split of
hold cells by mode was read from the stage logs and the cells' numbers.
The whole sign-off was not run on this layout, and the schedule check was
not run on layout eco_dev.
