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
The ECO stage times every chain again on extracted wires and moves a chain
that is more than 0.060 ns off its slow target onto a tree net within
300 um that brings it closer.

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

Every measured figure of this document comes from run 026 (commit
8f42520), the layout that ``make signoff`` built from a clean checkout of
that commit. It carries the inferred clock gates, with a tree behind every
gate but those of the most compact banks, and the ECO stage, and its routed
figures are of the final layout after that stage. The
routed parasitics are the open timer's extraction, scaled per corner as
sign-off scales them (capacitance 1.12, 1.00 and 0.88). The whole sign-off
passed on this layout.

2 Scheduled groups
==================

The groups, their sinks and their tap chains in run 026 (commit 8f42520)
are given in the following table. Every group is on sys_clk.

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

The ECO stage of run 026 moved the chains of ``g_history[0]``,
``g_history[2]`` and ``u_chan_state``, which it found 0.141, 0.079 and
0.108 ns earlier than the schedule on extracted wires, to other tree nets.
The chain lengths were kept.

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

The offsets of run 026 (commit 8f42520) are given in the following table,
in ns. The derived figures rest on placement wire estimates, so they are
estimates of the routed tree.

================  ==========  ==========  ==========  ==========
group             slow,       slow,       typical,    fast,
                  schedule    derived     derived     derived
================  ==========  ==========  ==========  ==========
sram_history0     -0.850      -0.903      -0.586      -0.405
sram_history1     -0.850      -0.805      -0.495      -0.325
sram_history2     -0.850      -0.838      -0.538      -0.367
sram_history3     -0.850      -0.799      -0.491      -0.320
sram_chan_state   -0.850      -0.871      -0.560      -0.384
sram_estimator    -0.850      -0.811      -0.532      -0.370
sram_gains        -0.850      -0.861      -0.553      -0.377
sram_monitor      -0.850      -0.769      -0.507      -0.353
cfg_divider       -0.900      -0.884      -0.587      -0.416
================  ==========  ==========  ==========  ==========

The mean arrival at the 6,452 unscheduled registers at the clock-tree stage is
2.143 ns at slow, 1.413 ns at typical and 0.991 ns at fast. An offset keeps
0.61 to 0.66 of its slow value at typical and 0.40 to 0.47 at fast. The
derived slow offsets lie within 0.081 ns of the schedule (``u_monitor``).
The tree stage's last round of tap moves is not timed again before the stage
ends, and the reference insertion, the scan_clk feed and the repairs come
after it, so the aim at the slow corner is met only to about that figure.

Note that the typical and fast targets are derived before the ECO stage
moves any chain. For the three chains that it moved in run 026 the targets
rest on the tree net that the chain had left, and two of them show the
largest differences at those corners (section 5).

4 Justifying paths
==================

``flow/schedule_slack.tcl`` times the routed layout of one corner with its
scaled parasitics, first as routed and then with every scheduled sink moved
to the mean late arrival of the unscheduled registers. The move is an
assigned delay on the wire into each sink, so that the clock stays
propagated with its derates and pessimism removal, and cfg_clk follows the
divider. Both timings keep the hold cells that repair inserted for the
scheduled tree, so a layout built without offsets would carry more of them.
In run 026 the move added 0.76 to 0.88 ns of wire delay at slow.

4.1 SRAM clocks
---------------

The path that justifies each SRAM group is hold from the registers into
``A_ADDR``, ``A_DIN`` and ``A_BM``. Its worst slack in run 026 (commit
8f42520) is given in the following table in ns, with the offset (with) and
without it. Write data binds in every case.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  with      without   with      without   with      without
================  ========  ========  ========  ========  ========  ========
sram_history0     +0.618    -0.205    +0.391    -0.138    +0.241    -0.115
sram_history1     +0.794    -0.069    +0.458    -0.051    +0.262    -0.052
sram_history2     +0.766    -0.088    +0.468    -0.076    +0.287    -0.082
sram_history3     +0.812    -0.041    +0.475    -0.031    +0.275    -0.036
sram_chan_state   +0.389    -0.395    +0.242    -0.261    +0.144    -0.193
sram_estimator    +0.382    -0.472    +0.232    -0.311    +0.135    -0.226
sram_gains        +0.376    -0.535    +0.235    -0.331    +0.147    -0.221
sram_monitor      +0.376    -0.455    +0.235    -0.301    +0.150    -0.211
================  ========  ========  ========  ========  ========  ========

The other paths that the SRAM clocks move are given in the following table,
as the worst slack over the eight SRAMs in ns. The controls are ``A_MEN``,
``A_WEN`` and ``A_REN``. The read path gains what the inputs' setup pays,
and at the slow corner it would miss without the offset (``g_history[3]``,
read bit 17).

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
hold into A_ADDR            +0.495    -0.337    +0.297    -0.239    +0.174    -0.182
hold into the controls      +0.962    +0.163    +0.545    +0.042    +0.326    -0.011
setup into the inputs       +2.077    +2.901    +4.311    +4.823    +5.443    +5.777
setup of the read path      +0.778    -0.076    +3.501    +2.994    +5.024    +4.705
hold of the read path       +3.970    +4.742    +2.278    +2.736    +1.322    +1.604
==========================  ========  ========  ========  ========  ========  ========

4.2 cfg_clk divider
-------------------

The path that justifies the divider's offset is the crossing between cfg_clk
and sys_clk registers in both directions. Its worst slack in run 026 (commit
8f42520) is given in the following table in ns.

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
cfg_clk to sys_clk, setup   +0.776    -0.124    +3.346    +2.766    +4.795    +4.396
cfg_clk to sys_clk, hold    +1.351    +2.165    +0.762    +1.287    +0.424    +0.786
sys_clk to cfg_clk, setup   +3.552    +4.366    +4.967    +5.492    +5.781    +6.143
sys_clk to cfg_clk, hold    +0.385    -0.515    +0.250    -0.331    +0.175    -0.224
==========================  ========  ========  ========  ========  ========  ========

The worst cfg_clk to sys_clk setup path ends at
``u_registers.gains_req_wdata[15]`` at slow and at
``u_registers.gains_req_bm[18]`` at typical and fast. The worst sys_clk to
cfg_clk hold path ends at ``u_axi_slave.s_axi_rdata[17]`` (slow and typical)
and ``u_axi_slave.s_axi_rdata[15]`` (fast). The sys_clk to cfg_clk setup
figure is the recovery check of ``u_registers.alarm_mask[26]`` at every
corner.

5 Routed arrivals
=================

``scripts/check_schedule.py`` times the routed DEF in the open timer, one
session a corner, and holds each routed offset to the schedule at slow and
to the derived offset at typical and fast. The insertion delay and skew of
the unscheduled registers in run 026 (commit 8f42520) are given in the
following table.

========  ===============  ==========  ==========  ========
corner    insertion (ns)   mean (ns)   skew (ns)   result
========  ===============  ==========  ==========  ========
slow      2.231            2.035       0.368       met
typical   1.480            1.286       0.308       met
fast      1.038            0.859       0.254       met
========  ===============  ==========  ==========  ========

The routed offsets and their difference from the target of section 3 are
given in the following table in ns.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  routed    differ.   routed    differ.   routed    differ.
================  ========  ========  ========  ========  ========  ========
sram_history0     -0.823    +0.027    -0.529    +0.057    -0.356    +0.050
sram_history1     -0.863    -0.013    -0.510    -0.015    -0.313    +0.012
sram_history2     -0.854    -0.004    -0.544    -0.006    -0.369    -0.002
sram_history3     -0.854    -0.004    -0.506    -0.015    -0.311    +0.009
sram_chan_state   -0.784    +0.066    -0.502    +0.057    -0.338    +0.046
sram_estimator    -0.855    -0.005    -0.543    -0.011    -0.361    +0.009
sram_gains        -0.912    -0.062    -0.566    -0.013    -0.368    +0.009
sram_monitor      -0.831    +0.019    -0.536    -0.029    -0.362    -0.008
cfg_divider       -0.900    +0.000    -0.581    +0.007    -0.399    +0.016
================  ========  ========  ========  ========  ========  ========

The check passes on this layout with no miss. Every routed offset is within
0.066 ns of its target (``u_chan_state`` at slow) and within 0.912 ns of
nominal (``u_gains`` at slow). At typical and fast the largest differences
belong to ``g_history[0]`` and ``u_chan_state``, whose chains the ECO stage
moved after the targets were derived (section 3.2). From the clock-tree
estimate to the routed extraction, the mean of the unscheduled registers
fell by 0.108 ns at slow, 0.127 ns at typical and 0.132 ns at fast.

6 Hold
======

6.1 Hold moved by the early clocks
----------------------------------

Without the offsets, write-data hold into the SRAMs fails at every corner,
by up to 0.535 ns at slow (``u_gains``). With them, the least hold slack
into the SRAMs lies on write data and address at the fast corner, where the
chains give only 0.31 to 0.37 ns of routed offset. Write data keeps 0.135 to
0.287 ns there and address 0.174 to 0.667 ns, against 0.376 to 0.812 ns and
0.495 to 1.847 ns at slow. The fast corner is therefore where hold repair,
which aims at a margin of 0.1 ns, places cells on SRAM write data, although
the names of those cells do not show the corner (section 6.2).

The early SRAM clocks move hold onto the read path (``A_CLK`` to ``A_DOUT``
to a register), whose slack falls by 0.28 to 0.33 ns at fast and stays at
1.32 ns or more. The early divider moves hold onto the cfg_clk to sys_clk
paths, whose slack falls by 0.36 ns at fast to 0.424 ns. Both stay well
clear of the 0.1 ns margin of hold repair.

6.2 Hold cells
--------------

Hold repair names every cell it inserts ``hold<N>``, numbered by one counter
in each session, and ``scripts/check_utilization.py`` counts every such cell
against the budget. The names tell the stage (by the stage's own DEF) but
not the mode or corner. Within a stage, the numbers run in the order of the
repairs, so the counts of each repair in the stage's log split the stage by
mode. The corner is not told, since the clock-tree, routing and ECO stages
repair with slow and fast loaded together (placement times the slow corner
alone). The cells of run 026 (commit 8f42520) that remain in the final
layout are given in the following table by stage and mode, with their area
in the final layout.

=================  ========  ======  ===========  ===========
stage              mode      cells   area (um2)   share
=================  ========  ======  ===========  ===========
placement          func      24      386
clock tree         func      149     1,497
clock tree         shift     2       15
routing            func      110     896
ECO                func      493     3,687
ECO                shift     34      247
total                        812     6,728        0.60%
=================  ========  ======  ===========  ===========

The placement cells come from setup repair, which inserts a hold cell where
it mends hold on the way. Placement inserted 40 and later stages removed 16.
Placement times with ideal clocks, before the SRAM clocks are early, so
each of its 24 remaining cells drives SRAM write data or address and
answers a miss that the schedule removes. The clock-tree and routing rows
include 2 and 3 cells from setup repair. The ECO stage's func repair
started from a met hold (+0.051 ns, ``u_chan_state`` write data) and
brought 36 endpoints up to the 0.1 ns margin. The share is of the
standard-cell area (1,128,087 um2), against the 8% budget.

The pins that the hold cells drive, through any hold cells behind them, are
given in the following table for run 026 (commit 8f42520).

=====================  ======  ===========
pins driven            cells   area (um2)
=====================  ======  ===========
SRAM address           4       54
SRAM write data        228     1,978
SRAM controls          0       0
register D             148     1,288
scan input (SCD)       328     2,605
output ports           76      552
logic gate inputs      27      236
more than one kind     1       15
=====================  ======  ===========

Of the write-data cells, 160 came from the ECO stage's func repair, 45 from
the clock tree's and 22 from placement. The scan inputs take the most
cells, and 325 of the 328 came from the func repairs, because the func
timing keeps the hold check at ``SCD`` that the kit's scan flops carry
whatever the scan enable. The worst hold endpoint of the clock tree's func
repair was such a pin (``u_registers.fw_high[7][4]``, -0.396 ns). The
shift repairs placed 36 cells, mostly on register D and output ports.

7 Figures and how they are made
===============================

The scripts of the following table regenerate every figure above from a
build folder (``FLOW_DIR``). The two flow scripts are timing sessions of the
place-and-route tool for one corner (``REPORT_CORNER``), like the final
timing.

==================================  ==============================================
script                              writes
==================================  ==============================================
``flow/schedule_offsets.tcl``       ``4_cts_offsets_CORNER.csv`` (section 3)
``flow/schedule_slack.tcl``         ``6_final_schedule_slack_CORNER.csv``
                                    (section 4)
``scripts/check_schedule.py``       routed offsets and verdict (section 5)
``scripts/check_utilization.py``    hold cells by stage and pin (section 6)
==================================  ==============================================

In run 026 the two flow scripts ran within ``make signoff`` (targets
``offsets`` and ``schedule-slack``), and the two checks in its ``measure``
step, with the arguments of ``flow/flow.mk``. The split of hold cells by
mode and the write-data and scan-input counts by stage were read from the
stage logs, the cells' numbers and the stage DEFs. The ECO stage's tap
moves were read from its log.
