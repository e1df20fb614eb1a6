.. ============================================================================
.. 049-release-1v4-first-signoff.rst - first sign-off of release 1.4
.. ============================================================================

Run 049: first sign-off of release 1.4
======================================

``make signoff SIGNOFF_JOBS=6 THREADS=6`` ran on a clean clone of commit
5cbfee8, the first with every part of release 1.4 (estimator fine words, the
new clock gates, CONFIG version 2, the scan-enable check, the flow's gate
lift and shift-hold repair), with an empty build folder, an empty HOME and a
bare PATH, in 84 min. The sign-off command passed, and the project's
insertion check failed well beyond the release's target and the
specification's limit:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   MISS slow: sys_clk insertion 2.924 ns over 7149 registers (mean 2.539), limit 2.50
   PASS slow: skew among unscheduled registers 0.562 ns (2.362 to 2.924), limit 0.6

Every other script passed except the reference inputs' placement, which is
listed: the view check (0 misses), the scan-enable check on the routed
netlist (9,226 SCE pins on ``scan_en``), the reference output gates (3.5% of
the workload's cycles), the scan shift simulation (8 chains, 8,743 flops, 0
wrong bits), the four-state reset simulation, utilization and hold buffers
(1,110 cells, 0.93%).

1 Cause
=======

The latest registers were ``u_datapath.r_noise`` at 2.924 ns. Their clock
gate stood 994 um from them, where its enable logic had pulled it at
placement, and drove the whole wire to the bank's first buffer alone:

.. code-block:: text

   1    0.212    1.341    1.022    9.632 ^ clockgate$_101/GCLK (sg13g2_slgcp_1)
   8    0.047    0.092    0.504   10.136 ^ clkbuf_bank28542/X (sg13g2_buf_16)

Of 483 gates, four drove such wires with over 1 ns of slew (994, 1,086, 875
and 680 um from their registers), and four more over 0.3 ns. The tree
estimate at the clock-tree stage had read 2.599 ns. Release 1.3's gates
stood beside their banks, so the flow had no step for it.

2 Fix and trials
================

The clock-tree stage now moves a gate that stands farther than a reach from
the middle of its registers beside them before the trees are built, so that
the tree's buffered wire brings the clock and the enable takes the long
wire, which repair buffers. The trials ran from this run's placement in a
copy of its build folder, at 8 threads.

=========  =============  ===================  ==============================
reach      gates moved    tree estimate (ns)   ECO rounds
=========  =============  ===================  ==============================
none       0              2.599                setup +0.090 ns at slow (run
                                               049)
100 um     227            2.492                the second round's reroute
                                               left 378 tracks of overflow,
                                               setup -0.391 ns (TNS -15.4)
300 um     53             run 050              run 050
=========  =============  ===================  ==============================

The reach of 100 um moved so many enable nets that the second ECO round's
incremental route overflowed, so 300 um was taken (commit b9cc702).

3 Other figures
===============

The sign-off run read setup +0.086, +0.635 and +0.847 ns at slow, typical
and fast, hold +0.377, +0.232 and +0.141 ns, shift hold down to +0.072 ns,
clock slew at registers 64.4 ps, 34.17 mW on the workload and 58,227
synthesized cells. The worst setup path runs from ``u_axi_slave.write_ready``
on cfg_clk through the register read multiplexer to the newly gated
``u_registers.read_capture``. The mutant run caught 29 of 30 and 19 of 20;
the survivors are the inverted clock at reference 10's output gate, which
the bench's gate edge check catches outside sign-off, and
``u_datapath.hist_load`` stuck at 1, proved equal by
``tests/formal/old_sample.sby``.
