.. ============================================================================
.. 044-release-1v3-signoff-margins.rst - release 1.3 sign-off, margins lost
.. ============================================================================

Run 044: release 1.3 sign-off with margins lost
===============================================

``make signoff SIGNOFF_JOBS=14 THREADS=12`` ran on a clean clone of commit
39e92ad, with the port buffers of the synthesizer port's pins in that
unit's group (run 043), in 56 min, with an empty build folder, an empty
HOME and a bare PATH. The sign-off command passed again:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v3: 29 passed; not applicable: lock, rebuilt, levels, faults, record

287 port buffers stood at their pins after placement, as in release 1.2.
``make signoff`` failed on the view check and on the reference inputs'
placement, and three figures fell outside the release's targets although
every limit of the specification held.

1 Setup of the fine codes
=========================

Setup at slow was +0.075 ns, under the +0.112 ns that the release must
keep, on the fine codes of ref_clk11, ref_clk9 and ref_clk8:

.. code-block:: text

   0.672    7.778 v hold24134/X (sg13g2_dlygate4sd3_1)
   0.174    7.952 v hold27651/X (sg13g2_buf_1)
            0.077   slack (MET)     g_ref[11].u_ref.fine_held[5]$_DFF_PN0_/D

Hold repair at the clock-tree stage had put a delay cell of 0.67 ns at slow
on the path, and the second ECO round a buffer of 0.17 ns after it, but the
hold at fast through that cell was +0.36 ns on the final wires, three times
the margin. Setup repair does not give a delay cell back, and the second
round saw the path at +0.175 ns before its reroute. A third ECO round now
steps such cells down on the final wires while their hold keeps the margin
in both modes (commits fffb593 and 215a37d). On this run's layout it
stepped 10 cells down and setup at slow read +0.124 ns, with hold at fast
+0.127 ns and shift hold +0.083 ns as before.

2 Clock slew and insertion
==========================

The worst register clock slew at typical was 66.2 ps, over the release's
60 ps, at ``u_synth_port.synth_valid`` and one other register, both on a
size-4 leaf of the root tree at the far end of the synthesizer port's
strip (107 ps at slow). Two more leaves stood at 58 ps. The ECO rounds now
size up a tree cell that drives a register pin slower than 90 ps at slow
(commit 7f8f3ea), which takes these three leaves to size 8 and their pins
to 57 to 65 ps at slow. The insertion delay at slow was 2.496 ns, 4 ps from
the release's 2.5 ns.

3 View check
============

The view check failed on the eight synth_status inputs, now at typical
setup:

.. code-block:: text

   MISS typical: synth_status[0] setup: flat 3.555 ns against 3.486 from sign-off

The flat timing of the netlist view read the SDC before the wires, so its
port budgets took their reference pin (the register nearest the mean clock
arrival) on ideal wires. It chose ``u_chan_state.dout[40]``, whose clock
arrives 63 ps before that of the register chosen on the wires, so every
synth_status path read 63 ps better than sign-off. Read with the wires
first, the same path reads 3.492 ns, 6 ps from sign-off. The flat timing
now reads the wires before the SDC and again after it (commit 0b74b7a), and
the check passed on this run's views with 0 misses. The miss of run 043 has
the same cause. Its buffers placed away from their pins are a second fault,
fixed there.

4 Figures
=========

The following table gives the figures against run 043.

=================================== ==================== ====================
figure                              run 043              run 044
=================================== ==================== ====================
setup, func, slow/typ/fast (ns)     +0.157/0.652/0.874   +0.075/0.624/0.851
hold, func, slow/typ/fast (ns)      +0.393/0.233/0.145   +0.342/0.205/0.126
hold, scan_shift, slow/typ/fast     +0.304/0.202/0.090   +0.185/0.130/0.083
sys_clk insertion, slow (ns)        2.421                2.496
skew, slow/typ/fast (ns)            0.334/0.252/0.213    0.328/0.217/0.161
clock slew at registers, typ (ps)   59.0                 66.2
hold buffers                        964 cells, 0.86%     1,067 cells, 0.96%
global-route overflow (tracks)      10                   16
power, total (clock) (mW)           37.71 (17.11)        37.07 (16.55)
=================================== ==================== ====================

5 Stopped run
=============

A clean clone of commit 0b74b7a was started with the third ECO round and
the corrected flat timing, and stopped seven minutes in, because its
placement and tree were those of this run and would have repeated the
66 ps of clock slew. The next sign-off is run 045.
