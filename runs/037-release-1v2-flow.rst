.. ============================================================================
.. 037-release-1v2-flow.rst - release 1.2 flow on the 1.0 floorplan
.. ============================================================================

Run 037: release 1.2 flow on the 1.0 floorplan
==============================================

The release 1.2 RTL (commit db0bc46 and the declaration order of c291a8b)
was taken through the flow four times in clean clones, from the 1.0
floorplan of that release's tree through both ECO rounds and the final
reports, each judged by ``signoff run signoff/troyes_dpll_eco.toml --only``
on the checks named below. The layouts differ only in the flow scripts.

1 Synthesis
===========

The netlist comparison against release 1.1, rebuilt from its commit in run
034 (``scripts/netlist_diff.py``), gave the following, with every unit of
under 100 cells changed left out. The reference inputs change by renaming
alone.

.. code-block:: text

   unit                           before    after    added  removed
   u_datapath                      28624    30210     2349      763
   u_sequencer                      3970     4154      248       64
   u_freq_monitor                   5303     5349      266      220
   u_registers                      4608     4601      239      246
   u_synth_port                      720      756       99       63
   all                             52463    54334     3708     1837
   registers: 8132 before, 8220 after

2 Trials
========

Layout A ran the 1.1 scripts with the port buffers placed at their pins
(commit 87c2738). Layout B added the fixes of run 035 (pins of 1.0 fixed in
the floorplan stage, a tree behind every clock gate, tap chains within
reach and trimmed, the ECO repair's capacitance and slew margins, and the
repair price from the route stage on). Layout C is B with the repair price
from the floorplan on again (commit 8516279). The clean sign-off of C
(``make signoff`` on commit 8516279) was stopped when its antenna check
failed on four nets. The figures are given in the following table.

=============================== ============ ============ ============
figure                          A            B            C
=============================== ============ ============ ============
func setup at slow after first  -0.034       -0.574       -0.343
route, extracted (ns)
after first ECO round's reroute n/a          -0.306       -0.045
final setup, slow/typ/fast (ns) +0.122 (1)   stopped      +0.161 (1)
                                /0.678/0.921              /0.644/0.883
final hold, slow/typ/fast (ns)  +0.354/0.195 stopped      +0.355/0.183
                                /0.110                    /0.109
clock slew at typical (ps)      147.13       n/a          50.80
power, total (clock) (mW)       53.77 (26.73) n/a         52.76 (25.94)
global-route overflow (tracks)  964          n/a          1,090
cfg divider, derived at slow    n/a          n/a          -0.947
antenna (sign-off)              pass         n/a          4 nets fail
view check                      not run      not run      16 misses
=============================== ============ ============ ============

(1) Sign-off's figure; the flow's final report read +0.121 and +0.134 ns.

Overflow is counted by ``scripts/congestion_map.py`` on the route stage's
congestion report (release 1.1 in run 034: 2,228 tracks on the same count).

3 Findings
==========

With placement and the tree at the default repair price (B), the first
route read 0.23 ns worse at slow than with the price from the floorplan on
(C), and the first ECO round's reroute left -0.306 ns against -0.045 ns.
The second round of B repaired only to +0.073 ns, short of the 0.150 ns that
the reroute takes back, so B was stopped and the price was set from the
floorplan on again. The clock tree's size under that price remains the
layout's share of the power that run 035 found (C: 25.94 mW of clock power,
against 24.2 mW in run 035 on the 1.1 RTL at the default price).

The clock slew came back to 50.8 ps with a tree behind every gate. Layout
A, without it, kept 147.13 ps (``u_monitor.dout[4]``).

C failed the sign-off antenna check on four nets that the ECO's detailed
route had taken past the ratio (``u_datapath.u_acc1.addend_y[42]`` at 509
against 200). The flow's own check had reported them and gone on. The ECO
stage now adds and routes diodes after its detailed route until no net
breaks the rule (commit 13013f0).

The view check on C failed on the eight ``synth_status`` inputs, whose flat
netlist timing read 65 to 81 ps better than sign-off (hold at slow, setup
at typical), over the 50 ps that the check allows. The AXI inputs of
run 036 no longer missed. Of the 276 port buffers that placement had put at
their pins, repair had made 148 the smallest buffer and 115 hold delay
cells, each driving the wire to logic 1.2 to 1.5 mm away (the status
registers stand near the synthesizer port logic in the middle of the die).
Placement now also keeps each port buffer's cell (commit 98f6eaa).

The flow's timing against sign-off's missed the 30 ps tolerance on one
endpoint of C (hold at slow, ``g_ref[7].u_ref.fine_held[0]``, flow +0.363
against sign-off +0.398 ns), and the measurements behind it did not run.
They are now separate targets, so that one miss stops no other (commit
977d2e7). The schedule check on C passed with no miss, largest deviation
0.097 ns, insertion 2.476 ns at slow and skew 0.357, 0.270 and 0.214 ns.

Not run on these layouts: frozen, DRC, LVS, the gate simulations and the
release bars. The sign-off of commit 13013f0 is run 038.

4 Sign-off attempt on commit 13013f0
====================================

``make signoff`` from a clean clone of commit 13013f0 (port buffers kept in
size, antenna diodes after the ECO's detailed route) was stopped in the
second ECO round. The first round's repair, with the route stage's
capacitance and slew margins, had changed enough cells that 1,693 nets were
routed again, and the detailed router stopped with violations left in
every call (60 after the first, then 58, 49 and 49 after the antenna
rounds; 60 in the second round's first call), since the count no longer
fell. The antenna rounds cleared the antenna faults (15, 2, 1, 0) but could
not close the route behind them. Layout A, whose ECO repair ran without
those margins, routed again 344 nets in its second round and closed with
no violation, and its electrical check passed. The margins were taken out
of the ECO repair again (commit 71d30a6).

The sign-off of commit 71d30a6 was stopped in its first ECO round too: 1,117
nets were routed again and the detailed router left 44 violations, all 54
markers of its report within 20 um of (1,430, 560) um, on the AXI staging
registers' nets (``u_registers.staged_low_data``). Layout C had left 43 and
then 10 there. The three layouts that did not close all had the 1.0 pins
fixed in the floorplan stage, which brings the AXI logic beside its pins on
the south edge and into that channel, and layout A, with the pins as read,
closed. The pins are read as before again (commit 03f14b4), at the price of
the upside-down placement that run 035 describes, and the sign-off of that
commit is run 038.
