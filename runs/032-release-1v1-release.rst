.. ============================================================================
.. 032-release-1v1-release.rst - release run of release 1.1
.. ============================================================================

Run 032: release run of release 1.1
===================================

``make release SIGNOFF_JOBS=10`` (``signoff run signoff/troyes_dpll_eco.toml
--release``) ran on the layout that run 031 left in the same clean clone of
commit 07bf3e4, with an empty HOME, in 30 min 2 s. A release run runs every
check and allows nothing open; the project rows of ``signoff/pending``
(``global_route_overflow``, ``release_1v0_estimator``) are the project's own
and are not sign-off items.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS troyes_dpll_1v1: 30 passed; not applicable: lock, rebuilt, levels, faults

Every check of run 031 passed again with the same figures, and the record
check found run 031's figures in ``runs/signoff.csv`` within 2%. As in run
031, the clone stood outside the working folder, so ``lock`` had nothing
to compare; ``--only lock`` in the working tree passed.
