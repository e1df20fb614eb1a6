.. ============================================================================
.. 006-equivalence.rst - equivalence of the placed netlist
.. ============================================================================

=====================================
006 Equivalence of the placed netlist
=====================================

1 Cause
=======

The first proofs of the stitched placed netlist against the RTL ended with
exit 2, no answer. Two causes were found, one at a time.

The RTL moved on between synthesis and the reference: synthesis had read the
sources a few minutes before the reference was written, and a commit to the
register map came in between. The job then compared two different designs,
and the equivalence checker named points in the sequencer that differ.

::

    diagnosis: points that differ, with registers paired by name or behaviour (140)
    diagnosis: suspect: u_sequencer.slot_cfg[4]$_DFFE_PP_ (sg13g2_sdfrbpq_1) net at its data
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

With both sides on one text, the synthesized netlist alone still gave exit 2.
The reference's findings name an x: ``dpll_sequencer.sv`` reads
``cfg_chan[channel*16 +: 16]``, which passes the end of the 128-bit vector
for channel numbers 8 to 15, and synthesis chose a value there.

::

    x u_sequencer.cfg_now
    Warning: [SV-276] dpll_sequencer.sv:666: this read of cfg_chan can pass the end of [127:0]

A job that compares register by register (mode strict) was refused, since
the 25 lockup latches have no partner in the RTL.

2 Fix
=====

Synthesis reads a copy of the sources in its build folder, and the
equivalence job takes the reference from the same copy. Where the findings
name an x, undriven net, ``full_case`` or ``parallel_case``, the job lets an
x of the RTL take any value (``golden_x: dont_care``) and prints the
findings. The read past the end of ``cfg_chan`` is an RTL matter and was
reported, not changed.

The following table gives the proofs in the order they were run.

====================================  ===============  ======================
candidate                             golden_x         verdict
====================================  ===============  ======================
placed, RTL moved on                  free             exit 2, 5.6 min
placed, RTL moved on, reset named     free             exit 2, 14 min
placed, strict, lockups dropped       free             exit 3, refused
synthesized, same RTL                 free             exit 2, 4 min
synthesized, same RTL                 dont_care        exit 0, 4 min
placed, same RTL                      dont_care        exit 0, under 1 min
====================================  ===============  ======================

The proof holds ``scan_en`` at 0 and has the control rule off, so glitches
on clocks and resets and the crossings are left to sign-off.
