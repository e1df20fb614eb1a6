.. ============================================================================
.. schedule.rst - Troyes-DPLL clock-skew schedule for hand-off
.. ============================================================================

======================================
Troyes-DPLL clock-skew schedule
======================================

1 Clock tree and schedule
=========================

sys_clk (7.5 ns) enters at the south-centre pin, passes the test clock mux and
reaches its edge-triggered registers through a balanced buffer tree. Every
clock gate drives a tree of its own, which is built before the trees from
the roots so that they are balanced against it. Nine groups of sinks are
built off that balance point on purpose: the clock pins ``A_CLK`` of the
eight SRAMs and the clock pin of the cfg_clk divider. The clock pins of
the spare flops are tied low, so they are no sinks of the tree.

Each scheduled sink leaves the tree before it is built and is hung
afterwards on a chain of ``sg13g2_buf_16`` tap buffers, one buffer for each
700 um, from the tree net whose arrival brings the sink nearest its
slow-corner target. Once built, a chain keeps its length and moves only to
tree nets within its reach (700 um a buffer), because a head that is
farther from its net drives the rest of the wire alone. A chain that the
last aim leaves more than 0.060 ns off its target, on either side, goes
back to the net nearest its target among those on which the aim found it
more than 0.060 ns early, and takes ``sg13g2_buf_2`` delay buffers (trims)
ahead of its head, at most three. Each trim is timed and kept only if it
brings the sink closer. A chain that was never found early keeps its
net. Trims stand at the head and not at the sink, because a
buffer at an SRAM's clock pin cuts the slew of the long wire and comes out
earlier.

The ECO stage times every chain again on extracted wires and moves a chain
that is more than 0.060 ns off its slow target onto a tree net within
300 um that brings it closer. A chain that is still more than 0.060 ns
early takes trims ahead of its head, one for each 0.155 ns of its error
(the slow-corner delay of a trim on routed wires), at least one and at most
three. It takes at least one because an early sink eats into the 1.0 ns
bound, while a late one only uses the routed tolerance. A late chain is not
trimmed. The ECO stage runs twice, the second round on the first round's
layout and its own extraction.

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

The measured figures below are those of run 038 (commit 03f14b4, release
1.2), the layout that ``make signoff`` built from a clean checkout of that
commit on the floorplan of release 1.0. Its routed figures are of the final
layout after the second ECO round. The routed parasitics are the open
timer's extraction, scaled per corner as sign-off scales them (capacitance
1.12, 1.00 and 0.88). The sign-off command passed on this layout, and so
did the schedule and utilization checks of ``make signoff``. The figures of
releases 1.0 and 1.1 (runs 026 and 031) are not repeated here.

2 Scheduled groups
==================

The groups, their sinks and their tap chains in the final layout of run 038
(commit 03f14b4) are given in the following table. Every group is on
sys_clk.

================  ==========================================  ==================
group             sink                                        tap chain
================  ==========================================  ==================
sram_history0     ``g_history[0].u_history.u_macro/A_CLK``    2 buffers
sram_history1     ``g_history[1].u_history.u_macro/A_CLK``    2 buffers
sram_history2     ``g_history[2].u_history.u_macro/A_CLK``    1 buffer
sram_history3     ``g_history[3].u_history.u_macro/A_CLK``    1 buffer
sram_chan_state   ``u_chan_state.u_macro/A_CLK``              2 buffers, 1 trim
sram_estimator    ``u_estimator.u_macro/A_CLK``               1 buffer
sram_gains        ``u_gains.u_macro/A_CLK``                   1 buffer
sram_monitor      ``u_monitor.u_macro/A_CLK``                 1 buffer
cfg_divider       ``u_clock_reset.cfg_divider$_DFF_P_/CLK``   2 buffers
================  ==========================================  ==================

The tree stage's last aim left the chain of ``u_chan_state`` 0.178 ns
late, after it had swung between nets in the rounds before. The chain went
back to the net on which an earlier aim had found it 0.162 ns early and
took one trim, which brought it to 0.011 ns early. No other chain took a
trim.

The first ECO round of run 038 found the chains of ``g_history[0]`` and
``u_estimator`` 0.060 and 0.085 ns earlier than the schedule on extracted
wires and moved them to other tree nets. The second round found
``u_estimator`` 0.085 ns late on its new net and moved it back to the net
that it had left, with a predicted error of +0.002 ns. ``g_history[0]``, found
0.050 ns late in the second round, stayed. ``u_monitor`` was found 0.054
and 0.053 ns early, within the 0.060 ns, and was not moved. Neither round
trimmed a chain, and the chain lengths were kept.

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

The offsets of run 038 (commit 03f14b4) are given in the following table,
in ns. The derived figures rest on placement wire estimates, so they are
estimates of the routed tree.

================  ==========  ==========  ==========  ==========
group             slow,       slow,       typical,    fast,
                  schedule    derived     derived     derived
================  ==========  ==========  ==========  ==========
sram_history0     -0.850      -0.896      -0.593      -0.419
sram_history1     -0.850      -0.822      -0.512      -0.345
sram_history2     -0.850      -0.840      -0.526      -0.355
sram_history3     -0.850      -0.815      -0.506      -0.339
sram_chan_state   -0.850      -0.857      -0.553      -0.385
sram_estimator    -0.850      -0.889      -0.568      -0.388
sram_gains        -0.850      -0.841      -0.526      -0.357
sram_monitor      -0.850      -0.863      -0.565      -0.394
cfg_divider       -0.900      -0.884      -0.560      -0.383
================  ==========  ==========  ==========  ==========

The mean arrival at the 6,626 unscheduled registers at the clock-tree stage
is 2.571 ns at slow, 1.686 ns at typical and 1.181 ns at fast. An offset
keeps 0.62 to 0.66 of its slow value at typical and 0.42 to 0.47 at fast.
The derived slow offsets lie within 0.046 ns of the schedule
(``g_history[0]``), and the largest of them (-0.896 ns) is 0.104 ns inside
the 1.0 ns bound. The tree stage
aims and trims the chains after its repairs, but the detailed placement and
the shift-mode hold repair that follow still move cells, so the aim at the
slow corner is met only to about that figure.

Note that the typical and fast targets are derived before the ECO stage
moves or trims any chain. The target of ``g_history[0]``, which the first
round of run 038 moved, rests on the tree net that the chain had left,
and it shows the largest difference at those corners (section 5).
``u_estimator`` went back to its tree-stage net in the second round.

4 Justifying paths
==================

``flow/schedule_slack.tcl`` times the routed layout of one corner with its
scaled parasitics, first as routed and then with every scheduled sink moved
to the mean late arrival of the unscheduled registers. The move is an
assigned delay on the wire into each sink, so that the clock stays
propagated with its derates and pessimism removal, and cfg_clk follows the
divider. Both timings keep the hold cells that repair inserted for the
scheduled tree, so a layout built without offsets would carry more of them.
In run 038 the move added 0.77 to 0.90 ns of wire delay at slow.

4.1 SRAM clocks
---------------

The path that justifies each SRAM group is hold from the registers into
``A_ADDR``, ``A_DIN`` and ``A_BM``. Its worst slack in run 038 (commit
03f14b4) is given in the following table in ns, with the offset (with) and
without it. Write data binds in every group at every corner.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  with      without   with      without   with      without
================  ========  ========  ========  ========  ========  ========
sram_history0     +0.611    -0.187    +0.344    -0.169    +0.197    -0.150
sram_history1     +0.793    -0.045    +0.481    -0.039    +0.299    -0.044
sram_history2     +0.603    -0.247    +0.339    -0.188    +0.187    -0.160
sram_history3     +0.799    -0.052    +0.488    -0.043    +0.308    -0.045
sram_chan_state   +0.442    -0.448    +0.267    -0.290    +0.162    -0.210
sram_estimator    +0.436    -0.499    +0.278    -0.306    +0.177    -0.209
sram_gains        +0.514    -0.336    +0.308    -0.218    +0.175    -0.174
sram_monitor      +0.379    -0.524    +0.236    -0.343    +0.152    -0.240
================  ========  ========  ========  ========  ========  ========

The other paths that the SRAM clocks move are given in the following table,
as the worst slack over the eight SRAMs in ns. The controls are ``A_MEN``,
``A_WEN`` and ``A_REN``. Without the offset, hold into the controls would
miss at every corner (``u_monitor``, ``A_WEN``). The read path gains what
the inputs' setup pays, and at the slow corner it would miss without the
offset (``g_history[3]``, read bit 12).

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
hold into A_ADDR            +0.464    -0.439    +0.268    -0.311    +0.158    -0.234
hold into the controls      +0.780    -0.123    +0.455    -0.124    +0.273    -0.119
setup into the inputs       +1.949    +2.718    +4.163    +4.640    +5.305    +5.619
setup of the read path      +0.462    -0.389    +3.308    +2.776    +4.932    +4.579
hold of the read path       +4.028    +4.789    +2.361    +2.835    +1.401    +1.720
==========================  ========  ========  ========  ========  ========  ========

4.2 cfg_clk divider
-------------------

The path that justifies the divider's offset is the crossing between cfg_clk
and sys_clk registers in both directions. Its worst slack in run 038 (commit
03f14b4) is given in the following table in ns.

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
cfg_clk to sys_clk, setup   +0.639    -0.244    +3.250    +2.698    +4.698    +4.331
cfg_clk to sys_clk, hold    +1.151    +1.950    +0.712    +1.211    +0.455    +0.787
sys_clk to cfg_clk, setup   +3.466    +4.266    +4.952    +5.452    +5.780    +6.111
sys_clk to cfg_clk, hold    +0.533    -0.350    +0.308    -0.243    +0.183    -0.183
==========================  ========  ========  ========  ========  ========  ========

The worst cfg_clk to sys_clk setup path ends at
``u_registers.read_capture[1]`` (slow) and ``u_registers.read_capture[27]``
(typical and fast). The worst sys_clk to cfg_clk hold path ends at
``u_axi_slave.s_axi_rdata[24]`` (slow and typical) and
``u_registers.fw_high[1][2]`` (fast). The sys_clk to cfg_clk setup figure
is the recovery check of ``u_registers.ref_ratio[9][1]`` (slow) and
``u_registers.ref_ratio[9][0]`` (typical and fast).

5 Routed arrivals
=================

``scripts/check_schedule.py`` times the routed DEF in the open timer, one
session a corner, and holds each routed offset to the schedule at slow and
to the derived offset at typical and fast. The insertion delay and skew of
the 6,626 unscheduled registers in run 038 (commit 03f14b4) are given in
the following table.

========  ===============  ==========  ==========  ========
corner    insertion (ns)   mean (ns)   skew (ns)   result
========  ===============  ==========  ==========  ========
slow      2.670            2.442       0.395       met
typical   1.677            1.540       0.249       met
fast      1.121            1.028       0.174       met
========  ===============  ==========  ==========  ========

The insertion at slow is 0.030 ns inside its 2.7 ns limit. The routed
offsets of run 038 and their difference from the target of section 3 are
given in the following table in ns.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  routed    differ.   routed    differ.   routed    differ.
================  ========  ========  ========  ========  ========  ========
sram_history0     -0.798    +0.052    -0.513    +0.080    -0.347    +0.071
sram_history1     -0.838    +0.012    -0.520    -0.008    -0.343    +0.001
sram_history2     -0.851    -0.001    -0.527    -0.001    -0.347    +0.008
sram_history3     -0.852    -0.002    -0.532    -0.026    -0.353    -0.014
sram_chan_state   -0.890    -0.040    -0.557    -0.004    -0.371    +0.013
sram_estimator    -0.935    -0.085    -0.584    -0.017    -0.386    +0.001
sram_gains        -0.850    -0.000    -0.527    -0.000    -0.349    +0.008
sram_monitor      -0.903    -0.053    -0.579    -0.014    -0.393    +0.002
cfg_divider       -0.884    +0.016    -0.552    +0.008    -0.367    +0.016
================  ========  ========  ========  ========  ========  ========

The check passes on this layout with no miss. Every routed offset is within
0.085 ns of its target and within 0.935 ns of nominal (``u_estimator`` at
slow). ``u_estimator`` ends 0.085 ns early at slow, as the first ECO round
found it on the same net, although the second round had predicted
0.002 ns late for its move back (section 2). At typical and fast the
largest differences belong to ``g_history[0]``, whose chain the first ECO
round moved after the targets were derived (section 3.2). From the
clock-tree estimate to the routed extraction, the mean of the unscheduled
registers fell by 0.129 ns at slow, 0.146 ns at typical and 0.153 ns at
fast.

6 Hold
======

6.1 Hold moved by the early clocks
----------------------------------

Without the offsets, write-data and address hold into the SRAMs fails at
every corner, by up to 0.524 ns at slow (``u_monitor`` write data). With
them, the least hold slack into the SRAMs lies on write data and address at
the fast corner, where the chains give only 0.34 to 0.39 ns of routed
offset. Write data keeps 0.152 to 0.308 ns there and address 0.158 to
0.725 ns, against 0.379 to 0.799 ns and 0.464 to 2.035 ns at slow. The fast
corner is therefore where hold repair, which aims at a margin of 0.1 ns,
places cells on SRAM write data, although the names of those cells do not
show the corner (section 6.2).

The early SRAM clocks move hold onto the read path (``A_CLK`` to ``A_DOUT``
to a register), whose slack falls by 0.31 to 0.36 ns at fast and stays at
1.401 ns or more. The early divider moves hold onto the cfg_clk to sys_clk
paths, whose slack falls by 0.33 ns at fast to 0.455 ns. Both stay well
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
alone). The cells of run 038 (commit 03f14b4) that remain in the final
layout are given in the following table by stage and mode, with their area
in the final layout.

=================  ========  ======  ===========  ===========
stage              mode      cells   area (um2)   share
=================  ========  ======  ===========  ===========
placement          func      39      608
clock tree         func      290     3,643
clock tree         shift     39      562
routing            func      649     6,107
ECO, round 1       func      428     3,114
ECO, round 1       shift     39      283
ECO, round 2       func      26      189
ECO, round 2       shift     4       29
total                        1,514   14,535       1.25%
=================  ========  ======  ===========  ===========

The placement cells come from setup repair, which inserts a hold cell where
it mends hold on the way. Placement inserted 61, and the clock-tree stage
removed 22 of them. Placement times with ideal clocks, before the SRAM
clocks are early, so 37 of its 39 remaining cells drive SRAM write data or
address and answer a miss that the schedule removes. The other 2 drive
logic gates. The clock-tree stage inserted 347 cells and removed 18 of its
own func cells within the stage. The routing row includes 19 cells from
setup repair, and its hold repair placed 630 cells for 371 endpoints. No
repair of the ECO stage found a miss. The func repair of the first round
found 23 endpoints under the 0.1 ns margin, the worst at +0.003 ns
(``u_estimator`` write data), and placed 428 cells. Its shift repair and
both repairs of the second round pad endpoints that met hold by too little
to allow for coupling and variation (61, 49 and 8 endpoints). The share is
of the standard-cell area (1,166,545 um2), against the 8% budget.

The pins that the hold cells drive, through any hold cells behind them, are
given in the following table for run 038 (commit 03f14b4).

=====================  ======  ===========
pins driven            cells   area (um2)
=====================  ======  ===========
SRAM address           16      158
SRAM write data        184     1,869
SRAM controls          0       0
register D             438     4,091
scan input (SCD)       760     6,987
output ports           0       0
logic gate inputs      114     1,406
more than one kind     2       24
=====================  ======  ===========

Of the write-data cells, 72 came from the func repairs of the ECO stage (69
in the first round and 3 in the second), 70 from the clock tree's func
repairs, 34 from placement and 8 from routing. The scan inputs take the
most cells, and 757 of the 760 came from the func repairs, because the func
timing keeps the hold check at ``SCD`` that the kit's scan flops carry
whatever the scan enable. The shift repairs placed 82 cells, 46 of them
ahead of logic gates (44 ahead of an ``sg13g2_buf_4``, the port buffers'
cell) and 33 on register D.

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

The two flow scripts run within ``make signoff`` (targets ``offsets`` and
``schedule-slack``) ahead of the sign-off command. The two checks run after
it as targets of their own (``measure-schedule`` and
``measure-utilization``), with the arguments of ``flow/flow.mk`` on the
folders of the release (``build/troyes_dpll_eco``), in a make with ``-k``,
so that a miss in one step does not stop the steps behind it. The split of
hold cells by mode and the write-data and scan-input counts by stage were
read from the stage logs, the cells' numbers and the stage DEFs, with the
first ECO round's DEF (``6_round1_final.def``) between routing and the
final layout. The ECO stage's tap moves and trims were read from the logs
of its two rounds.
