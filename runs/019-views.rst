.. ============================================================================
.. 019-views.rst - hand-off views and their check at an empty top
.. ============================================================================

Run 019: hand-off views and their check at an empty top
=======================================================

The routed layout of run 020 (flow of commit 483de5b, routed with the
constraints of commit 98f452a, before its ECO stage) was copied with its
stamps to ``build/views_dev``. The views and their check ran there with the
flow of commit e18182d on 4 threads:

.. code-block:: text

   make views gds view-check BUILD_DIR=build/views_dev THREADS=4 \
        VIEW_SIGNOFF=build/signoff/views_dev -o build/views_dev/6_final.odb

The ``-o`` keeps make from rebuilding the layout, since the tree's
constraints and layout settings had changed after its earlier stages ran.
The extraction and GDS took about 2 minutes, the views 1 min 34 s and the
check under a minute. Sign-off timed the same layout with ``signoff run
signoff/troyes_dpll.toml -D build=build/views_dev --only slack --out
build/signoff/views_dev -j 4`` (479 s). Its verdict line was:

.. code-block:: text

   FAIL  slack        35 of 37 items passed, 479 s
   figures: period_ns=7.5 setup_slack_ns=0.18982 hold_slack_ns=-0.026492

The two failing items are the shift hold of this layout before the ECO
(-0.026 ns at fast, as in run 020) and a pending row that no longer fails.

1 What the views rule wrote
===========================

The views rule of commit 483de5b had five faults, each seen on this layout.

* The timing models were written after the SDC and before any parasitics
  were read, so they timed the block without its extracted wires. At the
  slow corner the latest sys_clk register came 1.25 ns early in the model.
* The SPEF was the place-and-route tool's extraction with the platform's
  cut resistance, a tenth of the technology LEF's, and the same capacitance
  at every corner. Against sign-off's extraction its nets had 0.17 of the
  resistance and 1.054 of the capacitance (medians).
* ``cfg_clk_o`` had no arc in the models, because a clock generated inside
  the block gives its output port none. A top could not place the AXI
  budgets' reference.
* One SDC was written, of the func mode and without its driver lines. The
  scan_shift constraints were missing.
* The abstract carried the keep-out's router obstructions on every layer,
  TopMetal2 included, and no outline, so the chip could use neither its
  corner nor TopMetal2 there.

The rule now reads the open timer's extraction (``flow/extract.tcl``, run
020) with each corner's capacitance unit (1.12 pF slow, 1.00 typical, 0.88
fast) and copies that file as the corner's SPEF, which then equals
sign-off's own SPEF of the corner after its header. Each corner's model is
written with that corner alone loaded, after the SDC without its driver
lines and the parasitics read again. A second model, with ``cfg_clk`` and
``cfg_clk_o`` deleted, gives the ``sys_clk`` to ``cfg_clk_o`` arcs, which
``scripts/join_forwarded.py`` copies into the first. The SDC of each mode
is written by the timer with the driver lines after it. The abstract drops
the keep-out's obstructions in the session, adds an L-shaped OVERLAP
outline and grows shapes by 40 pitches, which closed the gaps between
wires and took the file from 465 KB to 209 KB.

2 View check
============

``flow/view_check.tcl`` writes a top that instantiates ``troyes_dpll``
alone with every pin at a top port, loads the abstract and one corner's
model, and checks that the abstract's pins and the model's agree. It then
sets the block's budgets against the clocks at the top ports, a
``cfg_clk_o`` generated from ``sys_clk`` at its port, the 0.2 and 0.05 ns
uncertainty, 5% derates, ``sg13g2_buf_4`` drivers and 10 fF loads, and
writes every port's worst setup and hold slack, the forwarded clock's
phase and the models' clock-tree paths read at the slew on the pin.
``scripts/view_check.py`` moves sign-off's port slacks to the top's frame,
adding back the latency of the reference pin that each budget counts from,
late for setup and early for hold as sign-off counts it. The check fails
on a difference beyond +0.100 ns (top better) or -0.350 ns (top worse),
on a phase or insertion more than 0.100 ns off, on a model made for
another corner, and on any missing figure.

The comparison is given in the following table, as the top's slack less
sign-off's (worst and best port of each group).

==================== ====== ================== ================== ==================
ports                check  slow (ns)          typical (ns)       fast (ns)
==================== ====== ================== ================== ==================
``ref_fine``         setup  +0.003 to +0.014   +0.002 to +0.010   +0.002 to +0.008
``ref_fine``         hold   -0.004 to +0.012   -0.003 to +0.005   -0.005 to -0.000
``synth_status``     both   +0.009 to +0.013   +0.002 to +0.010   -0.003 to +0.007
``synth_*`` outputs  both   -0.006 to +0.002   -0.006 to +0.004   -0.007 to +0.005
``alarm``            both   -0.003 to +0.002   -0.005 to +0.003   -0.006 to +0.004
``scan_out``         both   -0.005 to +0.003   -0.005 to +0.004   -0.006 to +0.005
AXI inputs           both   -0.289 to -0.280   -0.176 to -0.170   -0.114 to -0.111
AXI outputs          both   -0.288 to -0.283   -0.177 to -0.174   -0.114 to -0.112
cfg_clk_o phase             -0.000             +0.003             +0.005
insertion, latest           -0.001 to +0.006   +0.001 to +0.005   +0.003 to +0.006
==================== ====== ================== ================== ==================

Every port whose budget counts from a reference pin agrees within 14 ps.
The AXI ports read 0.11 to 0.29 ns worse at the top, and for a known
reason: their budgets count from ``cfg_clk_o``, which shares the divider
and its buffers with the AXI registers' clock, and sign-off gives that
common path its reconvergence credit, for example on ``s_axi_rdata[9]`` at
slow:

.. code-block:: text

   0.2987   18.3411   clock reconvergence pessimism

A timing model has no such path inside, so the top cannot give the credit
back, and the views err on the safe side by that much. The insertion
compares the models' latest rising-edge path with sign-off's latest
register. The lockup latches, open while their clock is low, are left out
on both sides. With them, the reference clocks' latest sinks read up to
0.09 ns later in sign-off than in the models.

Two findings came out of the check on the way. With the place-and-route
tool's extraction in place of the open timer's, ``synth_freq_word`` read up
to 81 ps off at slow, which is run 020's extraction difference seen at the
ports. And sign-off counts an output budget's reference pin at its late
latency for setup and its early latency for hold, while the place-and-route
timer counts it as a capture clock, early for setup and late for hold with
reconvergence credit. On ``synth_valid`` at slow the block's own timing in
the place-and-route tool was 0.14 ns worse than sign-off's on both checks,
with sign-off's SPEF read in both, and the two ways of counting make
0.15 ns of it.

The check was seen to fail on ``tests/cases/view_ports_slow_as_fast.tsv``,
the top's figures with the slow model under the fast model's name:

.. code-block:: text

   MISS fast: the model is made for {'nom_voltage': 1.08, 'nom_temperature': 125.0} and not 1.32 V, -40.0 C
   MISS fast: alarm setup: top 0.163 ns against 2.094 from sign-off, -1.931
   MISS fast: alarm hold: top 2.877 ns against 1.190 from sign-off, +1.687
   view check: FAIL, 455 misses

The place-and-route tool itself refuses to write a model without a named
corner while several are loaded, so the mixed corner of the sign-off
command's notes could not be made; a slow model under the fast name shows
the same fault, a fast view whose outputs come late and hide hold.

3 Before and after
==================

The views of the rule of commit 483de5b, written on the same layout into a
scratch folder, went through the same check at the slow and fast corners.
The results are given in the following table.

=============================== ======================= ======================= ==========
figure, slow corner             views of 483de5b        views of e18182d        sign-off
=============================== ======================= ======================= ==========
sys_clk and ref_clk ports,      -2.45 to +3.06 ns       -0.006 to +0.014 ns
top less sign-off
AXI ports, top less sign-off    -2.45 to +2.46 ns       -0.289 to -0.280 ns
cfg_clk_o phase                 none                    3.421 ns                3.422 ns
sys_clk latest register         2.056 ns                3.304 ns                3.305 ns
SPEF resistance, median ratio   0.17                    1.000                   1
SPEF capacitance, median ratio  1.054, no corner scale  1.000, scaled 1.12      1
misses of the check (slow and   736                     0
fast)
=============================== ======================= ======================= ==========

The old views erred both ways, up to 3.1 ns optimistic on setup at the
synthesizer outputs and 2.0 ns on hold at the AXI outputs, which a chip
would have taken as met.

4 Seen and not done
===================

The views' figures are the source of the integration notes' sections on
clocks, port timing and the views. The specification gives the fine-code
window at the pins while the constraints count it from the reference
registers, so at the pins the block samples the code 0.27 to 1.75 ns after
the edge, depending on corner. This is left open for the specification.

Not run on ``build/views_dev``: the whole sign-off, DRC and LVS of its GDS,
antenna, IR drop, power, equivalence, the scan shift and four-state
simulations, and ``make measure``. The abstract was not placed or routed at
a chip and not compared with the GDS, no scan shift model was written, and
the views were read by no timer other than the place-and-route tool's and
the open timer's. The resets and ``scan_in`` were left out of the check,
and only 2 of the 66 AXI inputs had a setup figure of their own in
sign-off. The views of the ECO layout of run 020, and of a netlist with
the clock gates of run 017, were not written.
