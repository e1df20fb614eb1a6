.. ============================================================================
.. 027-release-run.rst - release bars on the layout of release 1.0
.. ============================================================================

Run 027: release bars on the layout of release 1.0
==================================================

``make release SIGNOFF_JOBS=8`` ran ``signoff run --release`` on the layout
that ``make signoff`` had built at commit 8f42520 (run 026), in the same
checkout, with the figures that run had recorded in ``runs/signoff.csv``.
It took 26 min 24 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       61 of 61 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS troyes_dpll: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of run 026 passed again, and ``record`` found the figures
within 2% of those recorded. Nothing was open: ``signoff/pending`` held no
row at the release commit.

The notes of the run name what it left out or took on trust: DRC without
the kit's extra rules and without density, the SRAMs as black boxes in LVS,
equivalence with ``scan_en`` and ``test_mode`` at 0 and the scan outputs
not compared, power from an activity run without cell delays (no glitch
power), IR drop with ideal supplies at the TopMetal1 pins, the static
crossing of ``u_registers.ref_ratio`` listed with its reason, and the false
path inside scan_clk in the scan_shift SDC, whose proof stands above it.
The monitor's turn-cycle 6 mutant survived in the control-logic draw (19 of
20, against a bar of 14); run 018 shows it is equivalent.
