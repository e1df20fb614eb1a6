.. ============================================================================
.. 035-release-1v1-margins.rst - margins that release 1.1 gave away
.. ============================================================================

Run 035: margins of release 1.1
===============================

Release 1.1 passed sign-off (run 031) but came closer than release 1.0
(run 026) to four limits: clock slew at typical, the cfg_clk divider's
derived offset, workload power and global-route overflow. The causes were
read from the layouts, logs and sign-off folders of both releases and tried
in a separate clone at four threads. The fixes were then run from the 1.0
floorplan (commit 8f42520) through both ECO rounds on the 1.1 RTL of commit
18804cc, whose netlist is that of run 031 byte for byte, with the scripts of
commits cddb59e to e73cc7a. ``signoff run signoff/troyes_dpll_eco.toml
--only slack,electrical,clocks,power -j 4`` judged the result.

The 1.0 layout on disk gives run 026's flow figures (setup +0.069 ns, 1,670
tracks of overflow). Its sign-off folder comes from a later run that did not
finish (no ``report.json``), but its power table sums to 50.54 mW, the
figure that run 026 recorded. The clone rebuilt run 031's placement and
clock tree exactly from the same scripts.

1 Causes
========

1.1 Placement upside down
-------------------------

The first global placement runs with ports that are not fixed, and the
placer lets such ports float along their edge. Release 1.1 came out mirrored
north to south: the AXI slave, the register file and the synthesizer port
stood about 1.1 mm from their pins on the south edge, the datapath moved
south and the reference units north. Port buffers placed at their pins
(commit 18804cc) did not change that in a trial. The median places of some
units are given in the following table, in um.

===============  =============  =============  =============
unit             1.0 (026)      1.1 (031)      run 035
===============  =============  =============  =============
u_axi            (1292, 52)     (1398, 1186)   (1341, 45)
u_registers      (1112, 215)    (923, 1183)    (1171, 207)
u_synth_port     (991, 491)     (1227, 1137)   (1222, 351)
u_datapath       (1207, 982)    (1155, 676)    (1182, 903)
g_ref            (400, 374)     (393, 687)     (429, 393)
===============  =============  =============  =============

The AXI data and the reference timestamps then crossed the datapath on
vertical layers: in 1.1 the overflowed gcells list AXI port nets 517 times
and timestamp nets 1,501 times, against 0 and 181 in 1.0. The divider, which
the tree stage moves to the middle of the cfg_clk registers, went to
(821, 1190), far from the clock root at the south edge.

1.2 Gates driving their bank alone
----------------------------------

The tree stage let a clock gate drive a bank of eight registers or fewer
alone when the bank spanned at most 50 um. No bank of 1.0 was that compact.
Six of 1.1 were (spans 47 to 50 um, 66 to 82 um of routed wire), and the
``sg13g2_slgcp_1`` gate behind ``g_history[2].u_history.dout[40..47]`` left
148.7 ps of clock slew at typical. All 47 register clock pins above 100 ps
sit behind these six gates. In 1.0 the same bank had a tree of its own
(187 um of wire, 29.4 ps) and no register pin exceeded 50.2 ps, read on run
026's layout with its sign-off typical parasitics.

1.3 Divider tap
---------------

A tap chain keeps its length once built and moves only between tree nets.
Near the divider in 1.1 no net brought it within the 0.060 ns tolerance, so
the last rounds of the aim swung between nets from 0.108 ns late to
0.094 ns early, and the round that only reports found it on the early one.

.. code-block:: text

   final tap round 1 u_clock_reset.cfg_divider$_DFF_P_/CLK  1 buffers from clknet_2_1_0__000466_  error -0.073 ns
   final tap round 3 u_clock_reset.cfg_divider$_DFF_P_/CLK  1 buffers from clknet_3_1_0__000466_  error +0.108 ns
   final tap round 4 u_clock_reset.cfg_divider$_DFF_P_/CLK  1 buffers from clknet_2_0_0__000466_  error -0.094 ns

The same swing (0.08 ns either side) came back with the placement mended,
so the divider's place only made it worse. A trial with a shallower tree
also showed that a chain of one buffer may take a tree net 1.5 mm away,
which left 1.2 ns of slew at ``u_chan_state``'s clock pin.

1.4 Power
---------

Release 1.1 set the repair's higher price of period (run 030) in its
floorplan stage, so placement was timed and repaired at that price too. On
the same netlist and mended placement, the sys_clk tree took 805 buffers at
that price and 628 at the default; the price at the tree stage alone
changed nothing. In 1.1 the tree's leaves held 5.8 registers on average
where 1.0's held 7.0, and its depth rose from 8 to 10 levels to 9 to 12. No
spare cell lies on a clock net, and hold buffers draw under 0.04 mW in
every run.

The workload's activity of the two RTL releases is given in the following
table. Run 035 has the 1.1 RTL and toggles exactly as run 031.

===============================  ============  ============
figure                           1.0 (026)     1.1 (031)
===============================  ============  ============
registers                        8,046         8,132
clock-pin toggles (G/s)          1,113.1       1,142.1
register data toggles (G/s)      10.55         10.87
===============================  ============  ============

Power by group from the sign-off power tables is given in the following
table, in mW at typical (cells in brackets).

===================================  ===============  ===============  ===============
group                                1.0 (026)        1.1 (031)        run 035
===================================  ===============  ===============  ===============
clock, upper tree buffers            6.53 (636)       9.20 (702)       5.82 (627)
clock, leaf buffers                  16.74 (1,020)    18.88 (1,094)    17.01 (989)
clock, gates, taps, reference        1.51             1.40             1.34
clock, total                         24.78            29.48            24.16
sequential (registers, SRAMs)        22.70            23.41            23.36
combinational                        3.07             3.33             2.91
hold buffers (in combinational)      0.011 (812)      0.034 (786)      0.017 (1,032)
total                                50.54            56.22            50.43
===================================  ===============  ===============  ===============

Of the 5.68 mW that 1.1 added, 5.79 mW is layout, since run 035 draws that
much less on the same RTL and activity: 5.32 mW in the clock tree (3.38
upper, 1.88 leaves) and 0.42 mW of combinational cells. The function adds
0.67 mW of sequential power from 1.0 to run 035, in step with 1.1% more
registers and 2.6% more clock-pin toggles, while run 035's tree draws
0.62 mW less than 1.0's. These figures rest on the typical corner and one
workload.

2 Fixes
=======

The following fixes are in the flow scripts, each in a commit of its own.

* The release 1.0 pins are fixed in the floorplan stage
  (``flow/eco_floorplan.tcl``), so the first placement is drawn to them.
* The higher price of period is set from the route stage on
  (``flow/route.tcl``, ``tools/eco_repair.tcl``), so placement and the tree
  work at the default; the ECO repair keeps the price it needs.
* Every clock gate gets a tree (``flow/cts.tcl``; ``gate_bank_span`` is
  gone from ``flow/settings.tcl``).
* A tap chain takes no tree net beyond its reach, and one left early by
  more than the tolerance goes back to the early net nearest its target
  and takes ``sg13g2_buf_2`` trims ahead of its head, each timed
  (``flow/cts.tcl``). The ECO stage trims a chain that every net in reach
  leaves early, at least once, reckoning 0.155 ns a trim on routed wires
  (``flow/eco.tcl``). Trims stand ahead of the head because one at an
  SRAM's clock pin cuts the long wire's slew and comes out earlier.
* The ECO repair keeps the route stage's capacitance and slew margins
  (``flow/eco.tcl``), since without them two trial layouts failed sign-off's
  capacitance limit at 322.7 and 303.6 fF.
* The layout sessions take their thread count from ``THREADS``.

3 Figures
=========

The sign-off of run 035 ended as follows.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 453 s
   FAIL  slack        35 of 36 items passed, 454 s
         fail setup/func/slow_1p08V_125C: -0.089599 ns (at least 0), u_datapath.u_acc1.base[12]$_DFF_P_/Q
              to u_datapath.split_operand[35]$_DFFE_PP_/D; 15 of 17115 endpoints miss, by 0.5103 ns in all
   PASS  power        4 of 4 items passed, 510 s
   PASS  clocks       61 of 61 items passed, 1059 s
   figures: power_mw=50.435 period_ns=7.5 setup_slack_ns=-0.089599 hold_slack_ns=0.11274

The four margins and the figures next to them are given in the following
table. Offsets are in ns at the slow corner, and the tree buffers are those
behind the gates and of the sys_clk root tree.

=========================================  ===============  ===============  ===============
figure                                     1.0 (026)        1.1 (031)        run 035
=========================================  ===============  ===============  ===============
clock slew at typical, worst register      50.2 ps          148.7 ps         50.5 ps
gates driving their bank alone             0                6                0
divider offset, derived                    -0.884           -0.995           -0.899
derived offsets, all groups                -0.770..-0.903   -0.778..-0.995   -0.769..-0.903
divider offset, routed                     -0.900           -0.848           -0.809
routed offsets, farthest from nominal      -0.912           -0.947           -0.862
workload power (clock), mW                 50.5 (24.8)      56.2 (29.5)      50.4 (24.2)
tree buffers at the tree stage             1,535            1,658            1,507
of them in the sys_clk root tree           654              854              628
clock buffers, final layout                1,668            1,807            1,640
routed clock wire (um)                     323,368          302,693          320,303
global-route overflow (tracks)             1,670            2,128            1,578
of it on Metal4, Metal2                    1,234, 310       1,560, 559       1,150, 357
sys_clk insertion, slow (ns)               2.231            2.396            2.243
skew, slow/typical/fast (ns)               0.368/0.308/     0.399/0.254/     0.406/0.255/
                                           0.254            0.179            0.173
setup, func, slow (ns)                     +0.069           +0.118           -0.090
hold, func, fast (ns)                      +0.075           +0.122           +0.113
hold buffers                               812, 0.60%       786, 0.59%       1,032, 0.77%
utilization, routed                        0.5749           0.5810           0.5730
=========================================  ===============  ===============  ===============

The routed offsets of run 035 lie within 0.091 ns of their targets at every
corner (the divider, +0.091 at slow, and the estimator's SRAM, +0.082), and
the schedule check passes with no miss.

4 Congestion maps
=================

The maps were drawn from each layout's last global-route report
(``scripts/congestion_map.py``) and summed over tiles of 291 by 291 um. In
1.0 the overflow lies in a band from y = 580 to 1,170 um and x = 290 to
1,460 um over the datapath, at most 370 tracks a tile (x 1,165 to 1,456,
y 582 to 874), and the worst 50 um window, 30 tracks, stands at (1400, 550)
by the west ends of histories 2 and 3. In 1.1 the band moved south to
y = 290 to 870 um and reached the west edge, where the reference units had
gone; the worst tile held 432 tracks (x 1,165 to 1,456, y 291 to 582) and
the window at (1400, 550) 94. In run 035 the band is that of 1.0 again, at
most 358 tracks a tile (x 1,165 to 1,456, y 582 to 874) and 32 in the worst
window, at (1400, 600). The reports sum to 1,670, 2,228 and 1,578 tracks,
where the router's own count for 1.1 is 2,128.

5 Not closed and not checked
============================

Setup at the slow corner misses by 0.090 ns on 15 datapath endpoints in
run 035. The second ECO round repaired to +0.132 ns and its reroute of 486
nets took 0.22 ns back; run 031's second round rerouted 127. Two trial
layouts with the price in the ECO stage alone and without the repair
margins missed by 0.053 and 0.041 ns. This layout is therefore no
candidate for a release, and the ECO stage's reroute needs another look
before release 1.2.

The tree builder's size moved a lot on small changes: in trials on mended
placements the root tree took 628 to 1,030 buffers, and a slew aim of
100 ps for the tree cut it on one placement and raised it on the next, so
it was not kept. Only one placement seed was run. The ECO stage's 0.155 ns
a trim comes from this run alone. The frozen, timing-correlation, scan,
four-state, GDS, DRC, LVS and view checks were not run, nor the whole
sign-off. The skew schedule document still describes run 031.
