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

The measured figures below are still those of run 031 (commit 07bf3e4,
release 1.1), whose layout predates the gate trees, the tap reach and the
trims described above. It had a tree behind every gate but those of the
most compact banks. Its routed figures are of the final layout after the
second ECO round. The routed parasitics are the open timer's extraction,
scaled per corner as sign-off scales them (capacitance 1.12, 1.00 and
0.88). The whole sign-off passed on that layout. The figures of release 1.0
(run 026, commit 8f42520) are not repeated here.

2 Scheduled groups
==================

The groups, their sinks and their tap chains in run 031 (commit 07bf3e4)
are given in the following table. Every group is on sys_clk.

================  ==========================================  ==========
group             sink                                        tap chain
================  ==========================================  ==========
sram_history0     ``g_history[0].u_history.u_macro/A_CLK``    1 buffer
sram_history1     ``g_history[1].u_history.u_macro/A_CLK``    1 buffer
sram_history2     ``g_history[2].u_history.u_macro/A_CLK``    1 buffer
sram_history3     ``g_history[3].u_history.u_macro/A_CLK``    1 buffer
sram_chan_state   ``u_chan_state.u_macro/A_CLK``              2 buffers
sram_estimator    ``u_estimator.u_macro/A_CLK``               1 buffer
sram_gains        ``u_gains.u_macro/A_CLK``                   1 buffer
sram_monitor      ``u_monitor.u_macro/A_CLK``                 2 buffers
cfg_divider       ``u_clock_reset.cfg_divider$_DFF_P_/CLK``   1 buffer
================  ==========================================  ==========

The first ECO round of run 031 moved the chains of ``g_history[0]``,
``g_history[1]``, ``g_history[3]`` and the divider, which it found 0.134,
0.074, 0.092 and 0.141 ns earlier than the schedule on extracted wires, to
other tree nets. The second round moved the chain of ``u_chan_state``,
found 0.101 ns early. ``g_history[2]``, found 0.085 and then 0.099 ns
early, stayed on its net in both rounds, because no tree net within reach
brought it closer. The chain lengths were kept.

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

The offsets of run 031 (commit 07bf3e4) are given in the following table,
in ns. The derived figures rest on placement wire estimates, so they are
estimates of the routed tree.

================  ==========  ==========  ==========  ==========
group             slow,       slow,       typical,    fast,
                  schedule    derived     derived     derived
================  ==========  ==========  ==========  ==========
sram_history0     -0.850      -0.778      -0.463      -0.293
sram_history1     -0.850      -0.879      -0.558      -0.376
sram_history2     -0.850      -0.802      -0.469      -0.288
sram_history3     -0.850      -0.893      -0.569      -0.384
sram_chan_state   -0.850      -0.861      -0.551      -0.376
sram_estimator    -0.850      -0.832      -0.548      -0.385
sram_gains        -0.850      -0.839      -0.537      -0.368
sram_monitor      -0.850      -0.819      -0.532      -0.369
cfg_divider       -0.900      -0.995      -0.636      -0.435
================  ==========  ==========  ==========  ==========

The mean arrival at the 6,538 unscheduled registers at the clock-tree stage
is 2.135 ns at slow, 1.384 ns at typical and 0.955 ns at fast. An offset
keeps 0.58 to 0.66 of its slow value at typical and 0.36 to 0.46 at fast.
The derived slow offsets lie within 0.095 ns of the schedule, and the
divider's (-0.995 ns) lies just inside the 1.0 ns bound. The tree stage
aims and trims the chains after its repairs, but the detailed placement and
the shift-mode hold repair that follow still move cells, so the aim at the
slow corner is met only to about that figure.

Note that the typical and fast targets are derived before the ECO stage
moves or trims any chain. For the five chains that it moved in run 031 the targets
rest on the tree net that the chain had left. The divider, one of them,
shows the largest difference at those corners beside ``g_history[2]``,
which was not moved (section 5).

4 Justifying paths
==================

``flow/schedule_slack.tcl`` times the routed layout of one corner with its
scaled parasitics, first as routed and then with every scheduled sink moved
to the mean late arrival of the unscheduled registers. The move is an
assigned delay on the wire into each sink, so that the clock stays
propagated with its derates and pessimism removal, and cfg_clk follows the
divider. Both timings keep the hold cells that repair inserted for the
scheduled tree, so a layout built without offsets would carry more of them.
In run 031 the move added 0.81 to 1.00 ns of wire delay at slow.

4.1 SRAM clocks
---------------

The path that justifies each SRAM group is hold from the registers into
``A_ADDR``, ``A_DIN`` and ``A_BM``. Its worst slack in run 031 (commit
07bf3e4) is given in the following table in ns, with the offset (with) and
without it. Write data binds, except at ``u_estimator`` in every corner and
at ``u_chan_state`` at slow and typical, where the address binds.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  with      without   with      without   with      without
================  ========  ========  ========  ========  ========  ========
sram_history0     +0.490    -0.361    +0.290    -0.241    +0.174    -0.174
sram_history1     +0.632    -0.212    +0.360    -0.161    +0.212    -0.121
sram_history2     +0.777    -0.170    +0.417    -0.154    +0.234    -0.125
sram_history3     +0.589    -0.261    +0.333    -0.191    +0.191    -0.144
sram_chan_state   +0.543    -0.293    +0.318    -0.211    +0.179    -0.169
sram_estimator    +0.394    -0.472    +0.234    -0.326    +0.152    -0.231
sram_gains        +0.406    -0.441    +0.244    -0.284    +0.150    -0.199
sram_monitor      +0.406    -0.473    +0.257    -0.304    +0.170    -0.208
================  ========  ========  ========  ========  ========  ========

The other paths that the SRAM clocks move are given in the following table,
as the worst slack over the eight SRAMs in ns. The controls are ``A_MEN``,
``A_WEN`` and ``A_REN``. Without the offset, hold into the controls would
miss at every corner (``u_gains``, ``A_REN``). The read path gains what the
inputs' setup pays, and at the slow corner it would miss without the
offset (``g_history[0]``, read bit 12).

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
hold into A_ADDR            +0.394    -0.472    +0.234    -0.326    +0.152    -0.231
hold into the controls      +0.778    -0.070    +0.461    -0.067    +0.279    -0.070
setup into the inputs       +1.046    +1.810    +3.721    +4.192    +5.180    +5.481
setup of the read path      +0.335    -0.517    +3.232    +2.702    +4.851    +4.503
hold of the read path       +4.089    +4.856    +2.384    +2.862    +1.425    +1.740
==========================  ========  ========  ========  ========  ========  ========

4.2 cfg_clk divider
-------------------

The path that justifies the divider's offset is the crossing between cfg_clk
and sys_clk registers in both directions. Its worst slack in run 031 (commit
07bf3e4) is given in the following table in ns.

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
cfg_clk to sys_clk, setup   +0.180    -0.668    +3.010    +2.477    +4.616    +4.259
cfg_clk to sys_clk, hold    +1.234    +2.002    +0.744    +1.227    +0.455    +0.778
sys_clk to cfg_clk, setup   +2.535    +3.302    +4.328    +4.810    +5.332    +5.655
sys_clk to cfg_clk, hold    +0.540    -0.308    +0.298    -0.235    +0.183    -0.173
==========================  ========  ========  ========  ========  ========  ========

The worst cfg_clk to sys_clk setup path ends at
``u_registers.read_capture[6]`` at every corner. The worst sys_clk to
cfg_clk hold path ends at ``u_registers.fw_high[6][0]`` (slow and typical)
and ``u_registers.fw_high[4][5]`` (fast). The sys_clk to cfg_clk setup
figure is the recovery check of ``u_registers.ref_ratio[13][11]`` at every
corner.

5 Routed arrivals
=================

``scripts/check_schedule.py`` times the routed DEF in the open timer, one
session a corner, and holds each routed offset to the schedule at slow and
to the derived offset at typical and fast. The insertion delay and skew of
the 6,538 unscheduled registers in run 031 (commit 07bf3e4) are given in
the following table.

========  ===============  ==========  ==========  ========
corner    insertion (ns)   mean (ns)   skew (ns)   result
========  ===============  ==========  ==========  ========
slow      2.396            2.184       0.399       met
typical   1.507            1.373       0.254       met
fast      1.010            0.906       0.179       met
========  ===============  ==========  ==========  ========

The routed offsets and their difference from the target of section 3 are
given in the following table in ns.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  routed    differ.   routed    differ.   routed    differ.
================  ========  ========  ========  ========  ========  ========
sram_history0     -0.852    -0.002    -0.531    -0.069    -0.348    -0.055
sram_history1     -0.845    +0.005    -0.521    +0.037    -0.333    +0.042
sram_history2     -0.947    -0.097    -0.571    -0.102    -0.359    -0.071
sram_history3     -0.851    -0.001    -0.525    +0.044    -0.336    +0.048
sram_chan_state   -0.836    +0.014    -0.528    +0.022    -0.348    +0.028
sram_estimator    -0.866    -0.016    -0.560    -0.012    -0.383    +0.002
sram_gains        -0.848    +0.002    -0.528    +0.009    -0.349    +0.020
sram_monitor      -0.879    -0.029    -0.561    -0.029    -0.378    -0.009
cfg_divider       -0.848    +0.052    -0.533    +0.102    -0.357    +0.078
================  ========  ========  ========  ========  ========  ========

The check passes on this layout with no miss. Every routed offset is within
0.102 ns of its target (``g_history[2]`` and the divider at typical) and
within 0.947 ns of nominal (``g_history[2]`` at slow). At typical and fast
the largest differences belong to the divider, whose chain the first ECO
round moved after the targets were derived (section 3.2), and to
``g_history[2]``, which both rounds found early and left. From the
clock-tree estimate to the routed extraction, the mean of the unscheduled
registers rose by 0.049 ns at slow and fell by 0.011 ns at typical and
0.049 ns at fast.

6 Hold
======

6.1 Hold moved by the early clocks
----------------------------------

Without the offsets, write-data and address hold into the SRAMs fails at
every corner, by up to 0.473 ns at slow (``u_monitor`` write data). With
them, the least hold slack into the SRAMs lies on write data and address at
the fast corner, where the chains give only 0.33 to 0.38 ns of routed
offset. Write data keeps 0.150 to 0.234 ns there and address 0.152 to
0.949 ns, against 0.406 to 0.777 ns and 0.394 to 2.849 ns at slow. The fast corner is therefore where hold repair,
which aims at a margin of 0.1 ns, places cells on SRAM write data, although
the names of those cells do not show the corner (section 6.2).

The early SRAM clocks move hold onto the read path (``A_CLK`` to ``A_DOUT``
to a register), whose slack falls by 0.30 to 0.35 ns at fast and stays at
1.425 ns or more. The early divider moves hold onto the cfg_clk to sys_clk
paths, whose slack falls by 0.32 ns at fast to 0.455 ns. Both stay well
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
alone). The cells of run 031 (commit 07bf3e4) that remain in the final
layout are given in the following table by stage and mode, with their area
in the final layout.

=================  ========  ======  ===========  ===========
stage              mode      cells   area (um2)   share
=================  ========  ======  ===========  ===========
placement          func      35      521
clock tree         func      99      1,199
clock tree         shift     5       45
routing            func      166     1,415
ECO, round 1       func      314     2,348
ECO, round 1       shift     131     951
ECO, round 2       func      35      254
ECO, round 2       shift     1       7
total                        786     6,740        0.59%
=================  ========  ======  ===========  ===========

The placement cells come from setup repair, which inserts a hold cell where
it mends hold on the way. Placement inserted 39 and later stages removed 4.
Placement times with ideal clocks, before the SRAM clocks are early, so 27
of its 35 remaining cells drive SRAM write data or address and answer a
miss that the schedule removes. The other 8 drive logic gates. The routing
row includes 11 cells from setup repair. The func repair of the first ECO
round started from a miss of 0.012 ns (``u_registers.fw_high[0][12]``, scan
input) and brought 87 endpoints up to the 0.1 ns margin. Its shift repair
and both repairs of the second round found no miss, and their cells pad
endpoints that met hold by too little to allow for coupling and variation
(74, 50 and 2 endpoints). The share is of the standard-cell area
(1,146,897 um2), against the 8% budget.

The pins that the hold cells drive, through any hold cells behind them, are
given in the following table for run 031 (commit 07bf3e4).

=====================  ======  ===========
pins driven            cells   area (um2)
=====================  ======  ===========
SRAM address           7       82
SRAM write data        74      731
SRAM controls          0       0
register D             287     2,361
scan input (SCD)       354     2,872
output ports           0       0
logic gate inputs      63      688
more than one kind     1       7
=====================  ======  ===========

Of the write-data cells, 36 came from the func repairs of the ECO stage (24
in the first round and 12 in the second), 25 from placement, 10 from the
clock tree's func repair and 3 from routing. The scan inputs take the most
cells, and 353 of the 354 came from the func repairs, because the func
timing keeps the hold check at ``SCD`` that the kit's scan flops carry
whatever the scan enable. The shift repairs placed 137 cells, 131 of them
on register D.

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
