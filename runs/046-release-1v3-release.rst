.. ============================================================================
.. 046-release-1v3-release.rst - release bars of release 1.3
.. ============================================================================

Run 046: release bars of release 1.3
====================================

``make release SIGNOFF_JOBS=14 THREADS=12`` ran in the clone of run 045
(commit 7f8f3ea) on its layout, with an empty HOME and a bare PATH, in
29 min. No stage was rebuilt, since every stage's inputs were those of run
045. The sign-off command with its release bars gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS troyes_dpll_1v3: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check found every main figure of the run within 2% of those that
run 045 wrote to ``runs/signoff.csv``. The clone stood outside the working
folder, so ``lock`` had nothing to compare; ``signoff lock`` passes on the
working folder. The release bars judge the sign-off command's own items;
the project's measurements of run 045, two of which missed release 1.3's
targets (insertion and the reference inputs' placement), are not among
them and stay listed in ``signoff/pending``.
