.. ============================================================================
.. 058-release-1v5-release.rst - release bars of release 1.5
.. ============================================================================

Run 058: release bars of release 1.5
====================================

``make release SIGNOFF_JOBS=10 THREADS=10`` ran in the clone of run 057
(commit 186d44a) on its layout, with the same empty HOME and bare PATH, in
12 min (696 s). The sign-off command ran with ``--release``, which allows no
open item of its own:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v5: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       18 of 18 items passed

Every figure repeats run 057's. The project's own open items
(``signoff/pending``) are keys without a colon and are not the command's, so
they stand beside this verdict: the release's insertion, clock-slew, power
and placement bars.

The run was not repeated on commit c48343d, which adds only the bench run
``fw_capture``; CI's function sign-off runs it.
