.. ============================================================================
.. schedule.rst - Troyes-DPLL clock-skew schedule for hand-off
.. ============================================================================

======================================
Troyes-DPLL clock-skew schedule
======================================

1 Clock tree and schedule
=========================

sys_clk (7.5 ns) enters at the south-centre pin, passes the test clock mux
and reaches its edge-triggered registers through a balanced buffer tree.
Below its ``sg13g2_buf_16`` root the tree is built of buffers of sizes 2 to
8. A clock gate whose bank holds eight registers or fewer within the reach
of one cell drives a single leaf cell at the middle of its registers, and a
wider bank gets a tree of its own that keeps the cells up to size 16, as the
reference trees do. In run 045, 238 of the 390 gated banks took one leaf
cell and 152 a tree. The cells behind the gates are built before the trees
from the roots, so that those are balanced against them. Nine groups of
sinks are built off that balance point on purpose: the clock pins ``A_CLK``
of the eight SRAMs and the clock pin of the cfg_clk divider. The clock pins
of the spare flops are tied low, so they are no sinks of the tree.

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
that is more than 0.060 ns off its slow target onto a net of the sys_clk
tree within 300 um that brings it closer. A chain that is still more than
0.060 ns early takes trims ahead of its head, one for each 0.155 ns of its
error (the slow-corner delay of a trim on routed wires), at least one and at
most three. It takes at least one because an early sink eats into the 1.0 ns
bound, while a late one only uses the routed tolerance. A late chain is not
trimmed. The ECO stage runs three rounds. The second repeats the first on
the first round's layout and its own extraction, and each of the two also
sizes up a clock tree cell that drives a register clock pin slower than 90
ps at slow. The third round moves no chain. It steps oversized hold delay
cells down on the final wires (section 6.2).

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

Release 1.3 holds the insertion delay at slow to 2.5 ns, under the
specification's limit. The target of the slow corner is the schedule's
offset. The targets of the typical and fast corners are derived for each
layout at the clock-tree stage, because a tap chain's delay scales with the
corner by a factor of its own and no single figure holds at every corner
within 150 ps.

Release 1.4 keeps this schedule. Its routed offsets in run 052 (commit
7cf8335), the layout that ``make signoff`` built from a clean clone of that
commit, are given in the following table, in ns against the unscheduled
registers' mean, with the derived targets of the tree stage at typical and
fast. Every group is within 0.061 ns of its target at every corner. The
insertion delay at slow is 2.813 ns (mean 2.454 ns) and misses the
specification's 2.7 ns, and the skew among unscheduled registers is 0.535,
0.341 and 0.241 ns at slow, typical and fast (README, release 1.4).

================  ==========  ==========  ==========  ==========  ==========
group             slow        slow        typical     typical     fast
                  schedule    routed      derived     routed      routed
================  ==========  ==========  ==========  ==========  ==========
sram_history0     -0.850      -0.882      -0.494      -0.555      -0.358
sram_history1     -0.850      -0.896      -0.531      -0.545      -0.336
sram_history2     -0.850      -0.820      -0.539      -0.495      -0.308
sram_history3     -0.850      -0.886      -0.476      -0.526      -0.315
sram_chan_state   -0.850      -0.900      -0.516      -0.567      -0.368
sram_estimator    -0.850      -0.871      -0.494      -0.541      -0.348
sram_gains        -0.850      -0.809      -0.483      -0.485      -0.292
sram_monitor      -0.850      -0.902      -0.548      -0.573      -0.375
cfg_divider       -0.900      -0.868      -0.536      -0.525      -0.326
================  ==========  ==========  ==========  ==========  ==========

The other measured figures below are those of run 045 (commit 7f8f3ea,
release 1.3), the layout that ``make signoff`` built from a clean clone of
that commit on the floorplan of release 1.0, and were not measured again on
release 1.4's layout. Its routed figures are of the final layout after the
third ECO round. The routed parasitics are the open timer's extraction,
scaled per corner as sign-off scales them (capacitance 1.12, 1.00 and
0.88). The sign-off command passed on this layout, and so did the
utilization check of ``make signoff``. The schedule check missed release
1.3's insertion target at slow by 4 ps (section 5). The schedule itself is
that of release 1.2, and the figures of earlier releases are not repeated
here.

2 Scheduled groups
==================

The groups, their sinks and their tap chains in the final layout of run 045
(commit 7f8f3ea) are given in the following table. Every group is on
sys_clk.

================  ==========================================  ==================
group             sink                                        tap chain
================  ==========================================  ==================
sram_history0     ``g_history[0].u_history.u_macro/A_CLK``    2 buffers
sram_history1     ``g_history[1].u_history.u_macro/A_CLK``    1 buffer
sram_history2     ``g_history[2].u_history.u_macro/A_CLK``    1 buffer
sram_history3     ``g_history[3].u_history.u_macro/A_CLK``    1 buffer, 2 trims
sram_chan_state   ``u_chan_state.u_macro/A_CLK``              3 buffers
sram_estimator    ``u_estimator.u_macro/A_CLK``               2 buffers
sram_gains        ``u_gains.u_macro/A_CLK``                   2 buffers
sram_monitor      ``u_monitor.u_macro/A_CLK``                 1 buffer
cfg_divider       ``u_clock_reset.cfg_divider$_DFF_P_/CLK``   2 buffers
================  ==========================================  ==================

The chain of ``g_history[3]`` swung between four tree nets in the tree
stage's aims, 0.114 to 0.208 ns late on two of them and 0.227 to 0.268 ns
early on the other two. The last aim left it 0.227 ns early on the net
nearest its target among those on which it had been found early, so it
stayed there and took two trims, which brought it to 0.024 ns late. No
other chain took a trim.

The first ECO round of run 045 found the chains of ``g_history[0]``,
``u_chan_state`` and ``u_monitor`` 0.073, 0.119 and 0.088 ns earlier than
the schedule on extracted wires and moved them to other tree nets, with
predicted errors of -0.058, +0.020 and +0.007 ns. The second round found
``u_monitor`` 0.109 ns late on its new net and moved it again, to a third
net, with a predicted error of +0.003 ns. ``g_history[0]`` and
``u_chan_state``, found 0.022 and 0.015 ns early in the second round,
stayed. Neither repair round trimmed a chain, the third round moved none,
and the chain lengths of the tree stage were kept. The first round sized
three leaf cells of the tree up from ``sg13g2_buf_4`` to ``sg13g2_buf_8``
for the slew at their register clock pins, and the second round none.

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

The offsets of run 045 (commit 7f8f3ea) are given in the following table,
in ns. The derived figures rest on placement wire estimates, so they are
estimates of the routed tree.

================  ==========  ==========  ==========  ==========
group             slow,       slow,       typical,    fast,
                  schedule    derived     derived     derived
================  ==========  ==========  ==========  ==========
sram_history0     -0.850      -0.836      -0.512      -0.325
sram_history1     -0.850      -0.897      -0.574      -0.389
sram_history2     -0.850      -0.882      -0.539      -0.346
sram_history3     -0.850      -0.818      -0.529      -0.363
sram_chan_state   -0.850      -0.895      -0.556      -0.359
sram_estimator    -0.850      -0.845      -0.503      -0.312
sram_gains        -0.850      -0.816      -0.489      -0.307
sram_monitor      -0.850      -0.866      -0.544      -0.357
cfg_divider       -0.900      -0.922      -0.586      -0.394
================  ==========  ==========  ==========  ==========

The mean arrival at the 6,626 unscheduled registers at the clock-tree stage
is 2.354 ns at slow, 1.497 ns at typical and 1.005 ns at fast. An offset
keeps 0.60 to 0.65 of its slow value at typical and 0.37 to 0.44 at fast.
The derived slow offsets lie within 0.047 ns of the schedule
(``g_history[1]``), and the largest of them (-0.922 ns, the divider) is
0.078 ns inside the 1.0 ns bound. The tree stage
aims and trims the chains after its repairs, but the detailed placement and
the shift-mode hold repair that follow still move cells, so the aim at the
slow corner is met only to about that figure.

Note that the typical and fast targets are derived before the ECO stage
moves or trims any chain. The targets of ``g_history[0]``, ``u_chan_state``
and ``u_monitor``, which the ECO rounds of run 045 moved, rest on the tree
nets that the chains had left. In run 045 their routed offsets at those
corners lie no farther from the targets than those of the chains that
stayed (section 5).

4 Justifying paths
==================

``flow/schedule_slack.tcl`` times the routed layout of one corner with its
scaled parasitics, first as routed and then with every scheduled sink moved
to the mean late arrival of the unscheduled registers. The move is an
assigned delay on the wire into each sink, so that the clock stays
propagated with its derates and pessimism removal, and cfg_clk follows the
divider. Both timings keep the hold cells that repair inserted for the
scheduled tree, so a layout built without offsets would carry more of them.
In run 045 the move added 0.78 to 0.90 ns of wire delay at slow.

4.1 SRAM clocks
---------------

The path that justifies each SRAM group is hold from the registers into
``A_ADDR``, ``A_DIN`` and ``A_BM``. Its worst slack in run 045 (commit
7f8f3ea) is given in the following table in ns, with the offset (with) and
without it. Write data binds in every group at slow. At typical and fast
the address binds in ``u_chan_state``, and at fast in ``u_monitor`` too.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  with      without   with      without   with      without
================  ========  ========  ========  ========  ========  ========
sram_history0     +0.658    -0.220    +0.367    -0.178    +0.198    -0.151
sram_history1     +0.831    -0.062    +0.516    -0.042    +0.335    -0.033
sram_history2     +0.738    -0.100    +0.387    -0.121    +0.210    -0.113
sram_history3     +0.756    -0.059    +0.473    -0.040    +0.311    -0.032
sram_chan_state   +0.618    -0.252    +0.351    -0.185    +0.186    -0.150
sram_estimator    +0.565    -0.303    +0.327    -0.198    +0.200    -0.131
sram_gains        +0.341    -0.502    +0.205    -0.303    +0.127    -0.195
sram_monitor      +0.600    -0.271    +0.366    -0.178    +0.218    -0.134
================  ========  ========  ========  ========  ========  ========

The other paths that the SRAM clocks move are given in the following table,
as the worst slack over the eight SRAMs in ns. The controls are ``A_MEN``,
``A_WEN`` and ``A_REN``. Without the offset, hold into the controls would
miss at every corner (``u_monitor``, ``A_REN``). The read path gains what
the inputs' setup pays, and at the slow corner it would miss without the
offset (``g_history[3]``, read bit 29).

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
hold into A_ADDR            +0.639    -0.231    +0.351    -0.185    +0.186    -0.150
hold into the controls      +0.718    -0.153    +0.410    -0.129    +0.221    -0.115
setup into the inputs       +2.999    +3.807    +4.801    +5.306    +5.809    +6.142
setup of the read path      +0.251    -0.564    +3.213    +2.700    +4.857    +4.514
hold of the read path       +4.008    +4.745    +2.318    +2.783    +1.353    +1.663
==========================  ========  ========  ========  ========  ========  ========

4.2 cfg_clk divider
-------------------

The path that justifies the divider's offset is the crossing between cfg_clk
and sys_clk registers in both directions. Its worst slack in run 045 (commit
7f8f3ea) is given in the following table in ns.

==========================  ========  ========  ========  ========  ========  ========
path                        slow,     slow,     typical,  typical,  fast,     fast,
                            with      without   with      without   with      without
==========================  ========  ========  ========  ========  ========  ========
cfg_clk to sys_clk, setup   +0.541    -0.397    +3.183    +2.596    +4.678    +4.289
cfg_clk to sys_clk, hold    +1.433    +2.281    +0.862    +1.393    +0.538    +0.890
sys_clk to cfg_clk, setup   +3.755    +4.604    +5.091    +5.622    +5.847    +6.198
sys_clk to cfg_clk, hold    +0.561    -0.377    +0.329    -0.258    +0.210    -0.178
==========================  ========  ========  ========  ========  ========  ========

The worst cfg_clk to sys_clk setup path ends at
``u_registers.read_capture[21]`` (slow) and
``u_registers.staged_low_data[29]`` (typical and fast). The worst sys_clk to
cfg_clk hold path ends at ``u_axi_slave.s_axi_rdata[8]`` (slow) and
``u_registers.fw_high[4][13]`` (typical and fast). The sys_clk to cfg_clk
setup figure is the recovery check of ``u_registers.ref_enable[8]`` at
every corner.

5 Routed arrivals
=================

``scripts/check_schedule.py`` times the routed DEF in the open timer, one
session a corner, and holds each routed offset to the schedule at slow and
to the derived offset at typical and fast. The insertion delay and skew of
the 6,626 unscheduled registers in run 045 (commit 7f8f3ea) are given in
the following table.

========  ===============  ==========  ==========  ========
corner    insertion (ns)   mean (ns)   skew (ns)   result
========  ===============  ==========  ==========  ========
slow      2.504            2.298       0.336       missed
typical   1.563            1.429       0.222       met
fast      1.028            0.934       0.161       met
========  ===============  ==========  ==========  ========

The insertion at slow is 4 ps over release 1.3's target of 2.5 ns, and
0.196 ns inside the specification's 2.7 ns. The check reports it as its
one miss:

.. code-block:: text

   MISS slow: sys_clk insertion 2.504 ns over 6626 registers (mean 2.298), limit 2.50

The routed offsets of run 045 and their difference from the target of
section 3 are given in the following table in ns.

================  ========  ========  ========  ========  ========  ========
group             slow,     slow,     typical,  typical,  fast,     fast,
                  routed    differ.   routed    differ.   routed    differ.
================  ========  ========  ========  ========  ========  ========
sram_history0     -0.878    -0.028    -0.545    -0.033    -0.349    -0.023
sram_history1     -0.893    -0.043    -0.558    +0.015    -0.368    +0.020
sram_history2     -0.838    +0.012    -0.508    +0.031    -0.323    +0.023
sram_history3     -0.815    +0.035    -0.514    +0.015    -0.343    +0.020
sram_chan_state   -0.871    -0.021    -0.536    +0.020    -0.336    +0.023
sram_estimator    -0.868    -0.018    -0.525    -0.022    -0.330    -0.018
sram_gains        -0.843    +0.007    -0.509    -0.020    -0.321    -0.014
sram_monitor      -0.871    -0.021    -0.543    +0.001    -0.352    +0.004
cfg_divider       -0.938    -0.038    -0.587    -0.001    -0.388    +0.006
================  ========  ========  ========  ========  ========  ========

Every routed offset passes. Each is within 0.043 ns of its target
(``g_history[1]`` at slow) and within 0.938 ns of nominal (the divider at
slow). ``u_monitor``, which the second ECO round moved with a predicted
error of +0.003 ns, ends 0.021 ns early at slow. The three chains that the
ECO rounds moved after the targets were derived differ from them by at most
0.033 ns at typical and fast, within the spread of the others (section 3.2).
From the clock-tree estimate to the routed extraction, the mean of the
unscheduled registers fell by 0.056 ns at slow, 0.068 ns at typical and
0.071 ns at fast.

6 Hold
======

6.1 Hold moved by the early clocks
----------------------------------

Without the offsets, write-data and address hold into the SRAMs fails at
every corner, by up to 0.502 ns at slow (``u_gains`` byte mask). With
them, the least hold slack into the SRAMs lies on write data and address at
the fast corner, where the chains give only 0.32 to 0.37 ns of routed
offset. Write data keeps 0.127 to 0.335 ns there and address 0.186 to
0.514 ns, against 0.341 to 0.831 ns and 0.639 to 1.483 ns at slow. The fast
corner is therefore where hold repair, which aims at a margin of 0.120 ns in
release 1.3, places cells on SRAM write data, although the names of those
cells do not show the corner (section 6.2).

The early SRAM clocks move hold onto the read path (``A_CLK`` to ``A_DOUT``
to a register), whose slack falls by 0.29 to 0.33 ns at fast and stays at
1.353 ns or more. The early divider moves hold onto the cfg_clk to sys_clk
paths, whose slack falls by 0.35 ns at fast to 0.538 ns. Both stay well
clear of the 0.120 ns margin of hold repair.

6.2 Hold cells
--------------

Hold repair names every cell it inserts ``hold<N>``, numbered by one counter
in each session, and ``scripts/check_utilization.py`` counts every such cell
against the budget. The names tell the stage (by the stage's own DEF) but
not the mode or corner. Within a stage, the numbers run in the order of the
repairs, so the counts of each repair in the stage's log split the stage by
mode. The corner is not told, since the clock-tree, routing and ECO stages
repair with slow and fast loaded together (placement times the slow corner
alone). The cells of run 045 (commit 7f8f3ea) that remain in the final
layout are given in the following table by stage and mode, with their area
in the final layout.

=================  ========  ======  ===========  ===========
stage              mode      cells   area (um2)   share
=================  ========  ======  ===========  ===========
placement          func      30      394
clock tree         func      321     4,543
clock tree         shift     47      622
routing            func      73      559
ECO, round 1       func      247     2,063
ECO, round 1       shift     269     1,996
ECO, round 2       func      19      138
ECO, round 2       shift     61      457
ECO, round 3       both      0       0
total                        1,067   10,772       0.96%
=================  ========  ======  ===========  ===========

The placement cells come from setup repair, which inserts a hold cell where
it mends hold on the way. Placement inserted 31, and the clock-tree stage
removed one of them. Placement times with ideal clocks, before the SRAM
clocks are early, so 29 of its 30 remaining cells drive SRAM write data and
answer a miss that the schedule removes. The other drives a logic gate. The
clock-tree stage inserted 368 cells and removed none: 3 from setup repair,
318 from func hold repair for 393 endpoints and 47 from shift repair for 54
endpoints. Routing's hold repair placed 73 cells for 105 endpoints, all of
which met hold but by less than the margin (the worst at +0.061 ns), and its
setup repair placed none. No repair of the ECO stage found a miss. The func
repair of the first round found 74 endpoints under the 0.120 ns margin, the
worst at +0.009 ns (``u_monitor`` write data), and placed 247 cells. Its
shift repair found 2 endpoints under that mode's 0.050 ns margin (the worst
at +0.048 ns) and placed 269 cells, on 149 scan inputs, 61 register D pins
and 59 logic gates. The round's log does not say how many endpoints they
serve. The second round's func repair placed 19 cells for 2 endpoints, and
its shift repair padded 76 endpoints that met hold by too little to allow
for coupling and variation with 61 cells. The share is of the standard-cell
area (1,122,809 um2), against the 8% budget.

The third round inserts no cell. It took the 9 delay cells that it found on
paths under the ECO's setup margin of 0.150 ns one or two sizes down, then
stepped 4 of them back up where the hold of scan shift fell under 0.120 ns,
3 of those to their old size. It kept 6 cells smaller: 5 from
``sg13g2_dlygate4sd2_1`` to ``sg13g2_dlygate4sd1_1`` and ``hold24134`` from
``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd2_1``. That cell sits on the
fine code of ref_clk11 that bound setup at slow in run 044.

The pins that the hold cells drive, through any hold cells behind them, are
given in the following table for run 045 (commit 7f8f3ea).

=========================  ======  ===========
pins driven                cells   area (um2)
=========================  ======  ===========
SRAM address               1       7
SRAM write data            142     1,579
SRAM controls              3       22
register D                 536     5,850
clock gate enable (GATE)   1       7
scan input (SCD)           201     1,586
output ports               0       0
logic gate inputs          183     1,722
more than one kind         0       0
=========================  ======  ===========

Of the write-data cells, 63 came from the first ECO round's func repair, 50
from the clock tree's func repairs and 29 from placement. Routing and the
second round placed none there. The scan inputs take 201 cells, against 760
in release 1.2, because func no longer checks hold at the scan flops'
``SCD`` pins. The shift repairs placed 188 of them (15 in the clock-tree
stage, 149 and 24 in the first two ECO rounds). The other 13 came from func
repairs on the paths from ``scan_in[5]`` to ``scan_in[7]`` to the first
flops of their chains, which keep the hold check of the ``scan_in``
budget. Register D takes the most cells, 445 of them from func repairs and
91 from shift repairs. The shift repairs placed 377 cells in all, 188 on
scan inputs, 98 ahead of logic gates and 91 on register D. Of those ahead
of logic gates, 91 stand ahead of the ``sg13g2_buf_4`` port buffers of AXI
outputs (73 on ``s_axi_rdata``). The func repairs placed 59 cells ahead of
output port buffers, 52 of them on the synthesizer port.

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
so that a miss in one step does not stop the steps behind it.
``measure-schedule`` holds the insertion at slow to release 1.3's 2.5 ns
(``INSERTION_LIMIT``, passed as ``--insertion-limit``). The split of hold
cells by stage was read by ``scripts/check_utilization.py`` with the DEFs of
the first two ECO rounds (``6_round1_final.def`` and
``eco_round2/6_final.def``) as further stages between routing and the final
layout. The split by mode and the pin counts by stage and mode were read
from the stage logs, the cells' numbers and those DEFs. The ECO stage's tap
moves and trims were read from the logs of its first two rounds, and the
delay cells' sizes from the third round's log (``eco_round3/6_eco.log``)
and the final DEF.
