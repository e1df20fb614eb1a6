.. ============================================================================
.. 053-release-1v4-release.rst - release bars on release 1.4's layout
.. ============================================================================

Run 053: release bars on the layout of release 1.4
==================================================

``make release SIGNOFF_JOBS=8 THREADS=8`` ran in the clean clone of commit
7cf8335 after run 052, on the layout that run left, in 32 min. It runs the
sign-off command with ``--release``, where nothing may be open:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS troyes_dpll_1v4: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared the run's figures with those that run 052 wrote
into runs/signoff.csv. The release bars do not read the project's own
scripts, so the insertion delay at slow (2.813 ns against the
specification's 2.7 ns) and the reference inputs' placement, which run 052
missed, stay open in ``signoff/pending`` and in the README.
