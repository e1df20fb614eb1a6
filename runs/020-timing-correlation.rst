.. ============================================================================
.. 020-timing-correlation.rst - flow timing against sign-off, first ECO stage
.. ============================================================================

Run 020: flow timing against sign-off, and the first ECO stage
==============================================================

The flow of commit 483de5b was run from synthesis to routing in
``build/troyes_dpll`` on 8 threads (8 min 42 s). Its routing stage read the
func SDC of commit 6954d4a, with the fine-code budget of the specification.
Sign-off ran ``--only slack,electrical,clocks`` on that layout. The flow's
final timing, the extraction and the new ECO stage were then tried on the
same layout, and the ECO result (``build/eco_dev``) went through
``--only slack,electrical``.

1 Where the flow and sign-off differed
======================================

Sign-off extracts with the kit's pattern rules in the open timer's own
session, with the technology LEF's cut resistance (20 ohm on Via1 to Via4),
and reads capacitance 12% over the rules at slow and 12% under them at fast.
The flow had extracted in the place-and-route tool with the platform's cut
resistance (2 ohm) and nominal capacitance at both corners. Taking the
LEF's cuts and the corner scale alone still left 13 of the compared
endpoints more than 30 ps off (worst -83 ps, on a cfg_clk to sys_clk path).
A net-by-net comparison of the two SPEF files showed why:

.. code-block:: text

   71840 nets in both
   capacitance, flow extraction / sign-off extraction: median 1.054, mean 1.083
   resistance,  flow extraction / sign-off extraction: median 0.996

The place-and-route tool's extractor finds about twice the coupling
capacitors (2,084,563 against 964,383) on the same wires. The open timer's
extraction of the flow's DEF equals sign-off's net for net (ratio 1.000).

2 Fix
=====

``flow/extract.tcl`` now extracts every routed DEF in the open timer's own
session, with the technology LEF's cut resistance, and each timing session
reads the result with the capacitance unit of its corner (1.12 slow, 1.00
typical, 0.88 fast, ``rc_capacitance_scale`` in ``flow/settings.tcl``).
Wire estimates at placement, clock tree and global route take the same
scale per corner. The final report (``flow/report.tcl``) times one corner a
session, as sign-off does, sources the same SDC, and reads the parasitics
again after the SDC, whose set_load would otherwise be timed on a stale
reduced model. ``scripts/compare_timing.py`` compares the worst 20 setup
and worst 20 hold endpoints of each mode and corner with sign-off's.

The following table gives the comparison on the same layout after the fix.

===========  ======  ======  ================  ============  ============
mode         corner  check   worst, sign-off   worst, flow   largest diff
===========  ======  ======  ================  ============  ============
func         slow    setup   +0.190 ns         +0.199 ns     +0.015 ns
func         slow    hold    +0.312 ns         +0.314 ns     +0.012 ns
scan_shift   slow    setup   +8.810 ns         +8.824 ns     +0.015 ns
scan_shift   slow    hold    +0.099 ns         +0.110 ns     +0.012 ns
func         fast    setup   +0.929 ns         +0.930 ns     +0.003 ns
func         fast    hold    +0.080 ns         +0.082 ns     +0.003 ns
scan_shift   fast    setup   +9.449 ns         +9.452 ns     +0.003 ns
scan_shift   fast    hold    -0.026 ns         -0.021 ns     +0.005 ns
===========  ======  ======  ================  ============  ============

Every compared endpoint agrees within 15 ps. The flat 0.2 ns setup margin
of the routing stage is gone, and the electrical repair now runs again
after timing repair, whose new buffers it did not see before: the 306.8 fF
pin of run 015 was the output of a ``rebuffer`` cell that setup repair had
added after the last electrical repair.

3 ECO stage
===========

Routing now ends in ``5_route``. ``flow/eco.tcl`` reads it with the
extracted parasitics of each corner, repairs slew, capacitance, setup and
hold in func, then hold in scan shift, places the new cells, destroys the
wires of every net whose pins or cells changed, and routes those nets again
incrementally. On the layout above it gave:

=============================  ===============  ===============
figure                         routed           after the ECO
=============================  ===============  ===============
setup, func, slow (sign-off)   +0.190 ns        +0.143 ns
hold, func, fast (sign-off)    +0.080 ns        +0.080 ns
hold, scan_shift, fast         -0.026 ns (16)   +0.119 ns
hold, scan_shift, typical      +0.000 ns        +0.232 ns
capacitance, slew, fanout      met              met
hold buffers added                              342 func, 658 shift
nets routed again                               2,125
router violations                               0
=============================  ===============  ===============

Sign-off's slack and electrical checks passed on the ECO result; only the
pending rows that no longer failed were reported. The scan shift misses of
the routed layout were on ``u_registers.ref_enable`` to
``u_clock_reset.ref_enable_sys``, a path that shift repair at the clock
tree had met on estimated wires.

4 Seen and not done
===================

The cfg_clk registers see their clock 3.28 ns after the clock's edge at
slow, against a mean of 2.04 ns for sys_clk. On this layout the cfg_clk to
sys_clk paths still met setup (+0.70 ns) where run 015 missed by 0.84 ns.
The divider's output drove 0.12 pF across 300 um to its clock buffer and
took 0.88 ns, which the next run moves (record 021). No GDS, DRC or LVS was
run on the ECO result.
