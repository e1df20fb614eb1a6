.. ============================================================================
.. 039-release-1v2-release.rst - release bars on release 1.2
.. ============================================================================

Run 039: release bars on release 1.2
====================================

``make release SIGNOFF_JOBS=14 THREADS=12`` ran in the clone of run 038
(commit 03f14b4) on the layout that run 038 left, with the figures that run
038 recorded in ``runs/signoff.csv``. It gave:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS troyes_dpll_1v2: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check of run 038 passed again, and the record check found every
recorded figure within its tolerance. The extra bench run ``slow_drift``
does not count at a release, so the bench and mutant checks rest on the
twelve runs of ``design.json``. The view check and the other project
scripts are not part of the release bars; their results are those of
run 038.
