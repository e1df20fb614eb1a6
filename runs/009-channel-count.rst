.. ============================================================================
.. 009-channel-count.rst - channel-count trials at synthesis
.. ============================================================================

Run 009: channel count
======================

The specification sets ``CHANNELS`` from the first synthesis to the value
whose count comes nearest 30,000 synthesized cells. The first synthesis at
the planned 8 channels gave 59,514 cells (54,579 without buffers and ties,
run 007), so the other values were tried with the same script, passing
``CHANNELS`` to the RTL reader, at 2 threads.

The counts are given in the following table, all on the RTL of commit
293b83c; the 8-channel row is the synthesis of run 010.

======== ======= =============================
CHANNELS cells   without buffers and ties
======== ======= =============================
4        57,651  53,545
6        58,564  54,644
8        60,023  55,859
10       60,595  56,354
======== ======= =============================

The count hardly moves, because the channels share one datapath and keep
their state in the SRAMs; a channel adds its configuration, status and last
word registers only. No value comes near 30,000, so ``CHANNELS`` stays at 8
and the planned size in the specification is corrected to about 55,000
cells. The function is neither padded nor cut.
