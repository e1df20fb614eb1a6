.. ============================================================================
.. 036-release-1v1-views.rst - view check of release 1.1
.. ============================================================================

Run 036: view check of release 1.1
==================================

Release 1.1's hand-off views had not been through the view check. It ran in
the clean checkout of run 031 (commit 07bf3e4), on that run's layout and
sign-off output (``build/signoff/eco_full``), on 4 threads:

.. code-block:: text

   make eco-views eco-view-check VIEW_SIGNOFF=build/signoff/eco_full THREADS=4

The views were up to date by their content stamp, so ``eco-views`` wrote
nothing and the views checked are those that run 031's ``make signoff``
wrote. The three top sessions and the comparison took 15 s. The check
failed with 3 misses, of which one was a fault of the check and two were
the views' own pessimism. The check was then extended (commit d3edbe0) and
run again by hand with its flat tables, and failed with 38 misses, all of
them AXI input setup at slow.

1 One corner a session
======================

Each corner's model was written in a session of its own. Every log reads
the cell and SRAM Liberty of its own corner alone (``fast.log``:
``sg13g2_stdcell_fast_1p32V_m40C`` and the SRAMs' ``fast_1p32V_m55C``) and
its own scaled SPEF, and each model states its corner (1.08 V and 125 C,
1.20 V and 25 C, 1.32 V and -40 C). The clock-to-output of the models is
that of their corner, as the following table shows.

=========================================== ========= ========= =========
figure                                      slow      typical   fast
=========================================== ========= ========= =========
``synth_valid`` from sys_clk, first entry   3.931 ns  2.387 ns  1.529 ns
cfg_clk_o at the top port, midway           3.129 ns  1.949 ns  1.274 ns
cfg_clk_o at its pin in sign-off            3.128 ns  1.945 ns  1.270 ns
SPEF capacitance unit                       1.12 pF   1.00 pF   0.88 pF
=========================================== ========= ========= =========

2 Port budgets
==============

The worst slack of each port group against its budget is given in the
following table, in ns, for the block (sign-off, or the netlist view timed
flat for inputs) and as the top's slack less the block's once both count
from the same clock edge (worst and best port of the group).

==================== ====== ======== =============== ======== =============== ======== ===============
ports                check  slow     top less block  typical  top less block  fast     top less block
==================== ====== ======== =============== ======== =============== ======== ===============
``s_axi_*`` inputs   setup  +3.337   -0.427 -0.237   +5.008   -0.261 -0.147   +5.710   -0.161 -0.094
``s_axi_*`` inputs   hold   +1.204   -0.235 -0.089   +0.734   -0.146 -0.062   +0.469   -0.095 -0.045
``s_axi_*`` outputs  setup  +4.906   -0.239 -0.233   +5.876   -0.148 -0.144   +6.284   -0.097 -0.094
``s_axi_*`` outputs  hold   +0.784   -0.241 -0.235   +0.473   -0.149 -0.146   +0.320   -0.096 -0.094
``synth_*`` outputs  setup  +1.049   -0.008 -0.005   +2.573   -0.009 -0.005   +3.426   -0.008 -0.005
``synth_*`` outputs  hold   +0.890   -0.002 +0.005   +0.497   +0.002 +0.007   +0.296   +0.004 +0.006
``synth_status``     setup  +0.672   -0.008 +0.005   +2.129   +0.001 +0.013   +2.952   +0.003 +0.012
``synth_status``     hold   +1.638   -0.006 +0.006   +0.941   -0.013 -0.002   +0.588   -0.012 -0.003
``alarm``            setup  +1.072   -0.006          +2.067   -0.005          +2.636   -0.005
``alarm``            hold   +1.901   +0.003          +1.066   +0.004          +0.646   +0.005
``ref_fine``         setup  +0.216   -0.039 +0.008   +0.834   -0.028 +0.004   +1.184   -0.020 +0.003
``ref_fine``         hold   +0.415   -0.007 +0.035   +0.247   -0.003 +0.025   +0.142   -0.003 +0.018
``scan_out``         setup  +1.007   -0.008 -0.004   +1.982   -0.007 -0.004   +2.534   -0.007 -0.006
``scan_out``         hold   +1.119   +0.001 +0.004   +0.627   +0.004 +0.005   +0.370   +0.005 +0.005
==================== ====== ======== =============== ======== =============== ======== ===============

The forwarded clock's phase read +0.001, +0.004 and +0.004 ns against
sign-off, and the latest register of every clock tree -0.007 to +0.002,
-0.003 to +0.003 and -0.001 to +0.005 ns. Every port meets its budget at
every corner in the block, and the resets and ``scan_in`` are left out as
before.

3 Differences and their causes
==============================

The first check gave the following misses.

.. code-block:: text

   MISS slow: s_axi_awvalid hold: top 1.115 ns against 1.768 from sign-off, -0.653
   MISS slow: s_axi_bready setup: top 4.941 ns against 5.334 from sign-off, -0.394
   MISS typical: s_axi_awvalid hold: top 0.659 ns against 1.055 from sign-off, -0.396
   view check: FAIL, 3 misses

3.1 Sign-off's figure of one input
-----------------------------------

Sign-off keeps the worst
path of each register. Its hold figure for ``s_axi_awvalid`` is the path to
``write_data[5]``, while the port's worst hold is to ``write_data[14]``
(1.349 ns at slow), whose own worst path starts at its Q. The model gives
the worst over every register, so the check compared two different paths.
This is a fault of the check. It now times the netlist view flat in each
corner (``flow/view_flat.tcl``: the views' netlist, SDC and SPEF of the
corner) and judges every input against its own worst path there. The flat
figures are held to sign-off's own within 50 ps, and agreed with every
figure that sign-off gives an input within 28 ps, but this one port,
which read 0.418, 0.250 and 0.152 ns worse flat. The AXI inputs compared
went from 11 to 15 a corner to 69.

3.2 Long wires from the AXI pins
--------------------------------

Release 1.1's placement left the port buffers of most AXI inputs far from
their pins: ``input129`` of ``s_axi_bready`` stands 1.2 mm from the pin,
against 7 um in the release 1.0 layout of ``build/troyes_dpll`` (the views
there were not traced to run 026's checkout). The models give each input
the whole capacitance of its net. The following table compares the input
pin capacitances of the slow models.

============================== =============== ===============
inputs                         release 1.0     release 1.1
============================== =============== ===============
``s_axi_*``, largest           0.020 pF        0.461 pF
``s_axi_*`` over 0.1 pF        0 of 73         57 of 73
``ref_fine``, largest          0.021 pF        0.121 pF
``scan_in``, largest           0.100 pF        0.302 pF
============================== =============== ===============

A top's driver sees that capacitance lumped, where sign-off sees the wire's
resistance shield it, so its delay into the pin grows (0.500 ns at
``s_axi_bready`` against 0.265 ns flat). Over the 69 AXI inputs at slow,
the top's setup slack less the flat slack is -0.218 ns less 0.42 ns per pF
of pin capacitance (r = -0.97), and its hold slack -0.245 ns plus 0.32 ns
per pF (r = 0.98). The constant part is the reconvergence credit between
cfg_clk_o and the AXI registers that a model cannot give back, as in runs
019 and 026 (0.23 to 0.24 ns at slow, against 0.21 to 0.22 ns in release
1.0). The extended
check fails on it:

.. code-block:: text

   MISS slow: s_axi_wstrb[2] setup: top 4.581 ns against 5.006 from flat, -0.425
   MISS slow: s_axi_wdata[26] setup: top 4.708 ns against 5.135 from flat, -0.427
   view check: FAIL, 38 misses

The 38 misses are AXI input setup at slow, 0.354 to 0.427 ns pessimistic
against the window of 0.350 ns. They err on the safe side, but the hold
side errs the other way by up to 0.15 ns at slow, so a top is left with
only 0.09 ns of the reconvergence pessimism there (0.045 ns at fast). The
same effect moves ``ref_fine`` by up to 0.039 ns (0.010 ns in release 1.0).
The miss is listed in ``signoff/pending``, and the cure is in placement,
which should keep each port buffer at its pin.

4 The check on bad input
========================

The check was seen to fail on a view made for the wrong corner in run 019.
The flat tables were seen to fail with ``tests/cases/view_flat_bad.sh``
(the fast table missing, ``ref_fine[0]``'s slow setup 100 ps better than
sign-off's, and its hold line removed):

.. code-block:: text

   MISS slow: ref_fine[0] setup: flat 0.523 ns against 0.422 from sign-off
   MISS slow: ref_fine[0] hold: no flat slack against 0.676 from sign-off
   view_flat_bad: the check rejects the missing table, the optimistic figure and the missing line

5 Not checked
=============

The make of commit 07bf3e4 has no rule for the flat tables, so they were
written by running ``flow/view_flat.tcl`` of commit d3edbe0 by hand into
``build/troyes_dpll_eco/view_check`` and compared with that commit's
``scripts/view_check.py``. The views were not written again. No model of
the scan shift mode exists, and the shift SDC, the abstract's shapes and
the GDS copy were not checked. Outputs are still judged against sign-off
alone, because the layout timer counts an output budget's reference pin
otherwise than sign-off, and the flat outputs read up to 0.14 ns apart from
it. The resets and ``scan_in`` were left out, and 4 of the 73 AXI inputs
have no timed path at the top, flat or in sign-off. The pin capacitances
were not compared with the integration notes, which give none.
