.. ============================================================================
.. 029-release-1v1-flow.rst - release 1.1 flow on the 1.0 floorplan
.. ============================================================================

Run 029: release 1.1 flow on the 1.0 floorplan
==============================================

The flow of release 1.1 (``make eco-STAGE``, THREADS=8) was run first with
the 1.0 RTL as a stand-in for the patch, to placement, and then with the
estimator patch of commit d45df50 through routing, the ECO stage and the
final timing reports. The patch of commit 7384819 gave the same netlist
byte for byte, so the layout below is also that of 7384819. The whole
sign-off run, the GDS, the views and the release bars were not run.

1 Stand-in with the 1.0 RTL
===========================

With no patch in ``eco/``, the floorplan and grid DEFs of release 1.1 came
out byte for byte those of release 1.0, so the start is read without loss.
Placement added 60 groups of spare cells. The floorplan check passed with
no miss, the equivalence checker proved the placed netlist with its spare
flops equal to the RTL, and the early sign-off passed lock, sdc,
constrained and exceptions in 2 min 20 s. The layout comparison with the
1.0 placed DEF found die, core, rows, pins, macros and grid the same, but
55,686 of the 55,729 cells common to both had moved (204 um on average),
so the placer did not reproduce the 1.0 placement from the same netlist
and floorplan.

2 Release 1.1
=============

2.1 Synthesis
-------------

The netlist comparison (``make eco-netlist-diff``) gave the following
changes against release 1.0. The other units changed by under 40 cells
each, from synthesis alone.

.. code-block:: text

   unit                           before    after    added  removed
   u_datapath                      31066    30351     1324     2039
   u_registers                      4580     4592      218      206
   u_sequencer                      3861     3897      161      125
   all                             54764    54142     2508     3130
   registers: before 8046, after 8028, 79 bits added, 97 removed

The registers added are ``u_datapath.block_held``, ``hold_term[23:0]``,
``split_operand[47:1]``, ``u_acc0.floor_zero``, ``u_acc1.floor_zero``,
``u_acc0.gate[2]``, ``u_acc1.gate[2]``, ``u_sequencer.acc0_ctl[36]``,
``acc1_ctl[36]`` and ``block_check``. Those removed are
``u_datapath.f16``, ``innov``, ``k0``, ``n0`` (24 bits each) and
``u_sequencer.clear_phase``.

2.2 Spare cells
---------------

The spare report (``3_spares.txt``) is given below. Against the same
placement without spares, the spares moved 654 placed cells, by 2.9 um on
average and 10.1 um at most. All 780 spare cells were still fixed in the
final database, the 720 gates and ties dont_touch and the 60 flops not.

.. code-block:: text

   spare cells                               780
   groups                                     60
   grid points, free and barred              104
   pitch x (um)                           166.56
   pitch y (um)                           166.32
   group width (um)                        45.12
   group area (um2)                        170.6
   spare area (um2)                      10233.2
   standard-cell area before (um2)     1021608.8
   share of standard-cell area (%)          1.00

2.3 Layout
----------

The figures of release 1.1 against those of release 1.0 (run 026, flow
reports) are given in the following table, in ns where no unit is named.
Setup and hold are the flow's final reports in func, one corner a session.

======================================== ========================== ==========================
figure                                   1.0 (run 026)              1.1 (run 029)
======================================== ========================== ==========================
worst setup at placement, func, slow     +0.522 ns                  +0.333 ns
global-route overflow                    1,670 tracks               1,166 tracks
detailed-route violations                0                          0
nets routed again in the ECO stage       1,124                      896
setup, slow / typical / fast             +0.069 / +0.662 / +0.902   -0.107 / +0.704 / +0.965
setup TNS at slow                        0                          -0.691
hold, slow / typical / fast              +0.339 / +0.173 / +0.076   +0.332 / +0.126 / +0.029
scan_shift setup / hold, ECO stage       +8.639 / +0.120            +8.672 / +0.138
utilization, routed                      0.5749                     0.5787
hold buffers                             812 cells, 0.60%           965 cells, 0.81%
======================================== ========================== ==========================

The worst setup endpoints are the accumulators' operand registers
(``u_datapath.u_acc0.addend_x[11]`` at -0.107 ns, ``u_acc1.base[23]`` at
-0.083 ns). The comparison of the final DEF with that of release 1.0 found
die, core, rows, pins, macros and grid the same.

2.4 Project scripts
-------------------

The project's scripts on the 1.1 layout gave:

.. code-block:: text

   PASS  every flop is a scan flop (8028 scan, 0 plain, 60 spare flops, 0 of them not tied off)
   0 misses                                          (floorplan check)
   PASS utilization 0.5787 (0.45 to 0.70)
   PASS hold buffers 9288 um2 (965 cells), 0.81% of standard-cell area (limit 8%)
   PASS slow: sys_clk insertion 2.385 ns over 6434 registers (mean 2.208), limit 2.7
   PASS slow: skew among unscheduled registers 0.376 ns (2.009 to 2.385), limit 0.6
   slow     sram_history2       -0.850    -0.795    -1.036      -0.186  MISS routed off target, beyond 1.0 ns
   slow     sram_history3       -0.850    -0.864    -1.016      -0.166  MISS routed off target, beyond 1.0 ns
   typical  sram_history2            -    -0.482    -0.682      -0.200  MISS routed off target
   fast     sram_history2            -    -0.312    -0.470      -0.159  MISS routed off target
   PASS scan shift of build/troyes_dpll_eco/6_final.v, 8 chains, 8028 flops (77 s)
   PASS reset X simulation of build/troyes_dpll_eco/6_final.v, seed 1 (7 s)

``compare_timing.py`` was not run, since it needs a sign-off run.

2.5 Spares against the misses
-----------------------------

To see whether the spares cause the setup and schedule misses, the same
netlist was taken through the same flow without spares (placement by the
1.0 script, ``build/troyes_dpll_eco_nospares``). It missed too: setup at
the slow corner -0.176 ns (TNS -0.187 ns), hold +0.321, +0.142 and +0.051
ns, global-route overflow 1,435 tracks, and three schedule misses, with
history 3 routed 0.16 to 0.20 ns later than its target at every corner.
The misses therefore come with the new netlist and its placement, not with
the spares, and the spares were left as they are. On the routed wires the
ECO stage read history 2 and 3 at -0.078 and -0.058 ns from their slow
targets and moved neither, while the final extraction reads them 0.17 to
0.19 ns early at the slow corner.

3 Function and CI
=================

``signoff run signoff/troyes_dpll_eco.toml --only lock,design,bench``
passed with the patch and the 1.1 run data (bench 17 of 17 items, 16 s).
``.ci/run`` on a clean clone of commit 7384819, with ``build`` a new link
to an empty folder and an empty HOME, passed every step in 531 s: ``make
test`` 273 s, ``make eco-place`` 51 s (the 1.0 synthesis, floorplan and
grid included), the floorplan check 7 s, the equivalence check 19 s and the
early sign-off 181 s.

4 Not checked
=============

The whole sign-off of release 1.1 was not run, nor its frozen check
against the 1.0 floorplan, GDS, views, release bars or view check. The run
with the 1.0 RTL did not go past placement, because the patch landed
before it did.
