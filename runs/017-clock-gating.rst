.. ============================================================================
.. 017-clock-gating.rst - clock gates inferred by synthesis
.. ============================================================================

Run 017: clock gates inferred by synthesis
==========================================

In run 016 the clock network took 34.8 of the workload's 74.1 mW, and only
the 16 clock gates that the RTL instantiates (eight status banks of 9 flops
and eight last-word banks of 48) ever stopped a flop. Synthesis now puts the
kit's scan-enabled gate, ``sg13g2_slgcp_1``, on banks of flops that share an
enable. The flow of commit 445db31 (RTL of commit 18d3bc4) ran from
synthesis to placement with the scan stitch in ``build/cg`` (``make place
BUILD_DIR=build/cg THREADS=4``). The flow of commit 98f452a, before the
change, ran the same way in ``build/cg_base`` for the figures before it.
Both ran from a copy of the tree whose layout settings held 4 threads in
place of 8. Trial syntheses for the bank width and the ungated banks ran
outside the build folders.

1 Gating
========

A bank gets a gate when it holds 4 or more flops behind one enable, and a
gate drives at most 8 flops. The upper bound is the kit's fanout limit of 8,
which is also the cluster size of the clock tree, so each gate drives its
flops directly and needs no tree of its own. The lower bound comes from the
gate's clock pin, which toggles every cycle with 5.0 fF against 2.9 fF for a
scan flop's clock pin (typical Liberty). In area a gate (30.8 um2) pays for
itself from two bits, since the netlist lost about 16.7 um2 of other cells
for each gated bit in this run, but below 4 bits the load that it adds to
the running tree takes most of the power it saves. The bound moves few bits
in this design. A bound of 2 added one gate for 3 bits, and a bound of 8
left out two gates and 13 bits.

The register settings of earlier runs were kept. All 8,046 registers keep
the names of the netlist without gates, and no gated bank kept its enable
multiplexer. A trial that let synthesis join equal registers left 7,815
registers, which no longer pair one for one with the RTL's.

The gates and the flops behind them are given in the following table.

=====================  ======  =============  ======================================
gates                  count   flops behind   flops per gate
=====================  ======  =============  ======================================
inferred               341     2,708          8 (322 gates), 7 (18), 6 (1)
instantiated in RTL    16      456            9 (8 gates), 48 (8)
all                    357     3,164          39.3% of 8,046
=====================  ======  =============  ======================================

2 Ungated banks
===============

The 4,882 flops without a gate are given in the following table.

===========================  ======  ================================================
flops                        count   where they are
===========================  ======  ================================================
no enable                    1,745   pipeline and multiplier stages, counters,
                                     synchronizers and state, with nothing to gate
reset through a test bypass  1,664   frequency monitor, reference timestamps and
                                     counts, sequencer and synthesizer port
other enables                1,473   register file and AXI slave on cfg_clk, gains
                                     access, reference domains and single flags
===========================  ======  ================================================

The test bypass of each reset synchronizer is one kit mux whose select,
``test_mode``, also switches every clock root to ``scan_clk``. A trial
synthesis of a copy of the RTL without the bypass gated all 1,664 flops of
the second row. The RTL is frozen, so these stay ungated in this run. The 64
bits that synthesis reports with a late or untimed enable lie in that row
too, since the trial reported none. The 1,473 flops of the last row stayed
ungated in the trial. They sit in the cfg_clk register file and the AXI
slave, whose asynchronous clear is built in logic, in the gains access
between cfg_clk and sys_clk, and in the reference domains. Synthesis names 3
of them (``u_datapath.avg_log``) as a bank under the bound and gives no
reason for the rest.

3 Test enable
=============

The inferred gates leave synthesis with SCE on the tie-low net that also
holds the SRAMs' BIST inputs, which would stop 2,708 flops in shift. The
scan swap now moves every SCE pin that is not on ``scan_en`` onto it and
stops the floorplan if one is left off. The floorplan log shows both steps.

::

    scan swap: 8046 flops replaced by their scan twins
    scan swap: SCE of 341 clock gates moved to scan_en

The check stopped a session that ran it on the synthesized netlist before
the move (341 SCE pins off ``scan_en``). In the placed netlist all 8,403 SCE
pins (8,046 flops and 357 gates) reach the ``scan_en`` port through buffers
and inverter pairs. The scan shift simulation (``make scan-sim``) of the
placed netlist passed.

::

    PASS scan shift of /work/main/build/cg/3_place.v, 8 chains, 8046 flops (71 s)

4 Results
=========

The figures before and after the change are given in the following table.

======================================  =================  =================
figure                                  before             after
======================================  =================  =================
cells after synthesis                   59,858             54,764
without buffers and ties                55,218             50,442
buffers                                 4,630              4,312
inverters                               7,701              6,239
registers                               8,046              8,046
clock gates                             16                 357
standard-cell area after synthesis      875,466 um2        840,846 um2
placed instances, macros included       68,698             63,712
standard-cell area placed, with scan    1,053,317 um2      1,020,518 um2
die                                     2355.36 x 1472.10  2330.40 x 1456.98
setup WNS at placement (slow)           0.000 ns           0.000 ns
worst hold, ideal clocks                -0.512 ns          -0.609 ns
======================================  =================  =================

The die follows the cell area at 52% utilization, so it is about 1% smaller
in each direction. The worst hold at placement is on the SRAM data inputs of
``u_monitor`` and ``u_estimator`` before and after, which the skew schedule
covers once the tree is built.

5 Checks
========

The equivalence check of the placed netlist against the RTL (``make
equivalence BUILD_DIR=build/cg``) exited 0 in 28 s, with ``scan_en`` held at
0 and the gates proved as cells. A job that takes each gate as the enable it
stands for also passed, but claims less, and was not adopted.

Sign-off ran the checks that read the netlists, first with ``--only
rtl,structure,equiv -D build=build/cg``. All three stopped at once, because
they read the netlist of the routed layout, which this run does not build.

.. code-block:: text

   error run: files.def: there is no file build/cg/6_final.def
   SIGNOFF FAIL troyes_dpll (not signed off): 0 passed; failed: equiv, rtl,
   structure; not run: lock, design, bench, ...

With the placed layout named instead (``-D layout=build/cg/3_place``) all
three passed, and the early run on ``build/cg/3_place.def`` passed too.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  rtl          6 of 6 items passed, 100 s
   SIGNOFF PARTIAL troyes_dpll (not signed off): 3 passed; not run: ...

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  constrained  19 of 19 items passed, 201 s
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  sdc          22 of 22 items passed, 202 s
   SIGNOFF PARTIAL troyes_dpll (not signed off): 4 passed; not applicable:
   placement; not run: ...

6 Not run
=========

The clock tree, routing and power were not run, so the power saved is not
known yet. It will come from a routed layout. The tree and the skew schedule
have not seen the 341 new gates or the smaller die, and the schedule's
offsets were measured on the old outline. The whole sign-off was not run.
