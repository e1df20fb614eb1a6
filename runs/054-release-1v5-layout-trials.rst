.. ============================================================================
.. 054-release-1v5-layout-trials.rst - release 1.5 layouts before sign-off
.. ============================================================================

Runs 054 and 055: layouts of release 1.5 before sign-off
========================================================

Release 1.5 changes the RTL in the datapath's prediction (fractions of Pc
and E, three more products), the averager, the sequencer's enable sample and
pair grant, the register file's staging and every phase detector (ratio in
sys_clk, a third toggle register), so the block was placed and routed again
on release 1.0's floorplan with the flow of release 1.4 (``make timing
offsets``, then ``make measure-schedule measure-fine-margin``). Two layouts of
the RTL before its final review came first.

* Commit 5616584 (the repairs without the fractions of Pc and E), 8 threads:
  setup +0.109 ns at slow, insertion 2.818 ns, skew 0.598 ns at slow, every
  scheduled group within 150 ps, fine-code margin 1.200 and 1.210 ns. It
  showed that the new flow stages ran on this machine and that the fine-code
  measurement reads the routed toggle paths.
* Run 054, commit a1f7205 (every repair), once at 8 threads and once at 12:
  both layouts gave the same figures, so the layout repeats across the two
  thread counts.

1 Run 054: the divider's tap
============================

The schedule check missed one group:

.. code-block:: text

   MISS slow: sys_clk insertion 2.688 ns over 7487 registers (mean 2.438), limit 2.50
   slow     cfg_divider         -0.900    -0.890    -1.057      -0.157  MISS routed off target, beyond 1.0 ns

The ECO's first round found the divider's clock 0.148 ns early and moved its
tap chain to another tree net with a predicted error of +0.004 ns. The second
round read it 0.171 ns late on that net and moved it back, predicting
-0.013 ns, and the routed result was -0.157 ns. A move's prediction takes the
new driver's arrival but not the new wire to it, so the chain swung between
the two nets. A trim buffer ahead of the chain adds a known delay
(0.155 ns at slow on routed wires, run 035), so the ECO now trims an early
tap on its own net and moves only a late one (``flow/eco.tcl``).

2 Run 055: trims for early taps
===============================

On the same routed layout the first round trimmed four early taps, each with
one buffer, and the second round found every tap within its 0.060 ns
tolerance:

.. code-block:: text

   tap u_clock_reset.cfg_divider$_DFF_P_/CLK    offset -1.046 ns, error -0.146 ns
   tap u_clock_reset.cfg_divider$_DFF_P_/CLK    1 trims, predicted error +0.009 ns
   slow     cfg_divider         -0.900    -0.890    -0.889      +0.011  PASS

The following table gives the figures of the two runs at the slow corner
unless named.

=================================== ================== ==================
figure                              run 054            run 055
=================================== ================== ==================
setup func, slow                    +0.069 ns          +0.070 ns
hold func, fast                     +0.146 ns          +0.146 ns
hold scan_shift, fast               +0.077 ns          +0.080 ns
insertion (mean)                    2.688 (2.438) ns   2.683 (2.423) ns
skew, slow                          0.439 ns           0.441 ns
largest scheduled deviation         157 ps (divider)   61 ps
global-route overflow               319 tracks         319 tracks
fine-code margin, before and after  not run            1.280, 1.203 ns
=================================== ================== ==================

Setup at slow fell from release 1.4's +0.134 ns to +0.070 ns. The worst
endpoints of run 055 are a register-file read capture
(``u_registers.read_capture[10]``, +0.071 ns) and the datapath's accumulator
registers (``hold_term``, ``freq_word``, ``k1``, +0.082 to +0.098 ns). The
paths were not traced further. The insertion delay is under the specification's 2.7 ns and over the
release's 2.5 ns. Both runs stopped before the sign-off command; runs 056
and 057 are the clean sign-offs of the commits that hold the trims.
