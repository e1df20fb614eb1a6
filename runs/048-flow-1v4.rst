.. ============================================================================
.. 048-flow-1v4.rst - release 1.4 flow on the release 1.3 RTL
.. ============================================================================

Run 048: release 1.4 flow on the release 1.3 RTL
================================================

Four layouts of the release 1.3 RTL were built in one working folder with
``make eco THREADS=6`` and timed with ``make timing offsets``. The first is
the baseline, the flow of commit 21aa433 on the 1.0 floorplan (``make
start-floorplan``), and the others add the flow changes of release 1.4 one
at a time, each rerunning the stages whose inputs changed. Insertion and skew come from ``scripts/check_schedule.py
--insertion-limit 2.5``, hold cells from ``scripts/check_utilization.py``,
and setup and hold from the flow's final reports (``6_final_CORNER_*.txt``),
each run by hand on the layout as it stood. The sign-off command was not
run.

1 Scan enable
=============

The func SDC drops hold between registers and every SCD pin, and its proof
rests on every SCE following ``scan_en``. ``scripts/check_scan_enable.py``
now traces the SCE pin of every cell whose Liberty view has one (scan flops
and clock gates) back to the port, through buffers, delay cells and
inverter pairs alone. ``make test`` runs it on the placed netlist and then
``tests/test_scan_enable.py``, whose bad inputs are copies of that netlist
written by ``tests/cases/scan_enable_bad.py``. ``make signoff`` runs it on
the routed netlist. On the final layout of this run it gave:

.. code-block:: text

   build/troyes_dpll_eco/6_final.v: 8220 scan flops, 390 clock gates, 0 other cells with SCE
   8610 pins on scan_en through at most 27 buffers or inverters, 6619 of them through inverter pairs
   PASS scan enable: 8610 SCE pins on scan_en

The bad inputs are given in the following table. Each exits 1 with a FAIL
line, and the copy with an inverter pair passes.

=========================== ================================================================
input                       FAIL line
=========================== ================================================================
SCE on the flop's reset net ``SCE tied by sg13g2_tiehi ...``
SCE through an AND gate     ``SCE through sg13g2_and2_1 scan_enable_and, which is no buffer
                            or inverter``
SCE through one inverter    ``SCE reaches scan_en through an odd count of inverters (1)``
netlist cut in a cell       ``cannot read ...: no complete module``
cell statement cut          ``cannot read ...: unread statement ...``
no scan flop                ``... holds no scan flop``
missing file                ``cannot read ...: No such file or directory``
=========================== ================================================================

2 Shift hold repair
===================

The first ECO round of the baseline found two shift ends under the
0.05 ns margin at fast, ``s_axi_rdata[22]`` (+0.048 ns) and the SCD pin of
``g_history[2].u_history.dout[7]`` (+0.0499 ns), and placed 269 cells.
A copy of that round, with every new cell traced to the pins that it
drives, put two delay cells on those two ends and the rest on 170 ends that
met the margin: 97 SCD pins, 36 D pins from ports (the fine codes and
``synth_status``), the ``s_axi`` output buffers and four mux inputs. Their
slack at fast before the repair ran from +0.051 to +0.173 ns, so the cells
were neither for setup, nor for the slow corner, nor counted from another
round. The repair pads ends that meet the margin narrowly, for up to 0.6% of the
area, which its log names only when no end misses (76 ends and 61 cells in
the baseline's second round). The shift step now asks it to mend the misses
alone, as section 1 of the Troyes-DPLL tools notes gives. On the same copy that placed
two cells and left +0.051 ns. The func hold repair keeps the padding.

With the misses alone, the final timing read +0.038 ns of shift hold at
fast on ``s_axi_rdata[24]`` and ``[8]``, while the third ECO round read
+0.054 ns. The final timing, one corner a session, chose another register
for the scan_clk port budgets. The ECO rounds therefore hold shift to
0.08 ns, 30 ps over the tree stage's margin. The first round then placed 21
cells on 35 ends, and the final shift hold at fast read +0.080 ns.

3 sys_clk insertion
===================

The baseline read 2.504 ns at slow, on the bank of
``u_synth_port.g_last_word[7]``. Its gate hangs on a leaf of the root tree
1.2 mm from the sys_clk pin and drives a bank tree of four levels. In a
timing session on the baseline's final wires at slow, the clock reached the
gate at 1.421 ns, left it at 1.744 ns and reached the bank's registers at
2.482 ns.

The clock-tree stage now moves the gate of the latest sys_clk bank to the
tree net above its leaf, while the latest register is later than 2.40 ns on
estimated wires. The gate stays, or moves beside that net's driver or
halfway, whichever leaves the latest register earliest. A first version
moved one gate and stopped: the routed insertion read 2.516 ns, on the
accumulator banks of ``u_datapath``, because several banks at the far end
lie within a few ps and a move loads the net above. The final version lets
a move leave another register up to 10 ps later, goes on to that register's
gate, and takes back the moves after the earliest result. On this placement
it moved eleven gates (``g_last_word[7]`` and ``[2]``, five
``g_status`` gates of ``u_sequencer`` and four synthesized gates) and
stopped at ``clockgate$_291``, whose bank no place brought earlier:

.. code-block:: text

   lift: u_synth_port.g_last_word\[7\].u_word_gate.u_cell ... its bank from 2.488 to 2.363 ns, latest register 2.483 ns
   lift: clockgate$_36 ... its bank from 2.453 to 2.329 ns, latest register 2.452 ns
   lift: latest sys_clk register g_history[3].u_history.dout[47]$_DFFE_PP_/CLK at 2.460 ns

The routed check then passed with 4 ps to spare:

.. code-block:: text

   PASS slow: sys_clk insertion 2.496 ns over 6626 registers (mean 2.314), limit 2.50
   PASS schedule: 0 misses

The latest routed registers are those of ``u_datapath.u_acc0.raw`` behind
``clockgate$_41``, which no move touched. Estimated wires read the tree
stage's latest register at 2.458 ns after repair, 38 ps under the routed
figure.

4 Figures
=========

The following table gives the figures of the four layouts.

================================ ================== ================== ================== ==================
figure                           baseline, 21aa433  one gate, b0a1eeb  eleven gates,      final, bdf63fa
                                                                       5981744
================================ ================== ================== ================== ==================
setup, func, slow/typ/fast (ns)  +0.125/0.626/0.852 +0.114/0.637/0.856 +0.163/0.639/0.857 +0.163/0.634/0.854
hold, func, slow/typ/fast (ns)   +0.341/0.205/0.127 +0.281/0.185/0.119 +0.343/0.226/0.139 +0.400/0.229/0.144
setup, scan_shift, slow (ns)     +8.921             +8.916             +8.900             +8.900
hold, scan_shift, slow/typ/fast  +0.195/0.133/0.082 +0.122/0.084/0.055 +0.182/0.123/0.038 +0.263/0.153/0.080
sys_clk insertion, slow (ns)     2.504              2.516              2.496              2.496
skew, slow/typ/fast (ns)         0.336/0.222/0.161  0.358/0.232/0.165  0.321/0.206/0.155  0.321/0.206/0.155
schedule, largest deviation (ns) 0.043              0.039              0.055              0.055
hold cells                       1,067, 0.96%       753, 0.78%         867, 0.82%         883, 0.84%
shift cells, ECO rounds 1 and 2  269, 61            3, 1               4, 1               21, 0
global-route overflow (tracks)   16                 14                 19                 19
================================ ================== ================== ================== ==================

The baseline gives run 045's figures again. The one-gate layout's first
ECO round read -0.111 ns of setup at slow on the routed wires, and that
layout ended 2 ps over the +0.112 ns that the release keeps. The final layout keeps setup at
slow above +0.112 ns and hold at fast above +0.118 ns. Its first ECO round
placed 305 func hold cells against the baseline's 247, because the moved
banks are clocked up to 0.2 ns earlier than their neighbours.

5 Not run and open
==================

The sign-off command, the view check, the power and placement measurements,
the scan and reset simulations and ``make test`` as a whole were not run on
these layouts, and the mutant proofs and bench did not run. ``make
scan-enable`` and ``make measure-scan-enable`` were run on the final layout.
The insertion passes by 4 ps, so any change in placement or routing can
miss it again. The move is judged on estimated wires, which read the final
layout's latest register 38 ps early, and the accumulator banks behind
``clockgate$_41`` were never the latest there. The hold cells stay above
release 1.3's 0.8% target. The shift margin of the ECO rounds covers a
difference between the ECO's session and the final timing in the choice of
the port budgets' register, which was not traced further.
