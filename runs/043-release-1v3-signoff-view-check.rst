.. ============================================================================
.. 043-release-1v3-signoff-view-check.rst - release 1.3 sign-off, view check miss
.. ============================================================================

Run 043: release 1.3 sign-off with a view check miss
====================================================

``make signoff SIGNOFF_JOBS=14 THREADS=12`` ran on a clean clone of commit
e44a2dd, with build/ a new link to an empty folder, an empty HOME and a
bare PATH, in 51 min. It built the release 1.0 tree and its floorplan,
release 1.3 from ``rtl/`` on that floorplan, and ran the sign-off command
and the project's scripts. The sign-off command passed:

.. code-block:: text

   SIGNOFF PASS troyes_dpll_1v3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 284 s
   PASS  frozen       4 of 4 items passed, 461 s
   PASS  power        4 of 4 items passed, 892 s
   PASS  clocks       61 of 61 items passed, 960 s

``make signoff`` itself failed on two of the project's scripts. Every other
script passed: flow timing against sign-off (largest difference 19 ps),
insertion and skew, the schedule (0 misses), utilization and hold buffers,
the scan-shift simulation (8 chains, 8,220 flops, 0 wrong bits) and the
four-state reset simulation.

1 View check
============

The view check failed on the eight synthesizer status inputs:

.. code-block:: text

   MISS slow: synth_status[0] hold: flat 0.697 ns against 0.631 from sign-off
   MISS slow: synth_status[7] hold: flat 0.758 ns against 0.692 from sign-off
   view check: FAIL, 8 misses

The ``ref_fine`` misses of run 038 are gone. The status inputs' buffers
stood 200 um from their pins (``input177`` at (2,245, 249) um against its
pin at (2,330, 368) um), and so did the other 62 buffers of the
synthesizer port's pins, 240 to 274 um away. The flow puts every port
buffer at its pin before the timing-driven placement, but the pins of the
synthesizer port lie in the box that holds that unit (commit 7fcd396), and
the placer keeps cells outside a box's group out of it. The views then time
200 um of wire from the pin as the pin's own load, and read its slew apart
from sign-off. A port buffer whose pin lies in a unit's box now joins that
unit's group (commit be3f8d0). On the next placement 287 buffers stood at
their pins, and only the clock muxes of ``sys_clk`` and ``ref_clk`` stood
more than 50 um from theirs, as in release 1.2.

2 Placement against the pins
============================

The placement measurement fails, as the plan expects, on the sixteen
reference inputs, whose centroids stand 546 to 838 um from their pins at
placement. The AXI slave and register file stand 352 um from the AXI pins'
centre and the synthesizer port 91 um from its pins. The reference inputs
are listed in ``signoff/pending`` (``placement_reference_inputs``).

3 Figures
=========

The following table gives the figures that the next run is judged
against.

=================================== ==================== ====================
figure                              1.2 (run 038)        run 043
=================================== ==================== ====================
setup, func, slow/typ/fast (ns)     +0.112/0.643/0.881   +0.157/0.652/0.874
hold, func, slow/typ/fast (ns)      +0.369/0.199/0.118   +0.393/0.233/0.145
hold, scan_shift, slow/typ/fast     +0.318/0.191/0.129   +0.304/0.202/0.090
sys_clk insertion, slow (ns)        2.670                2.421
skew, slow/typ/fast (ns)            0.395/0.249/0.174    0.334/0.252/0.213
clock slew at registers, typ (ps)   49.3                 59.0
hold buffers                        1,514 cells, 1.25%   964 cells, 0.86%
global-route overflow (tracks)      1,504                10
power, total (clock) (mW)           57.83 (30.97)        37.71 (17.11)
=================================== ==================== ====================

4 Other findings
================

The release 1.2 tree was built again to global route for its congestion map
and placement (``make release-tree RELEASE=1.2``, then its own ``place
route``). Its make failed at once, because the 1.2 tree starts from the
release 1.0 floorplan, which it writes with the release script, and that
script needs the repository's history, which an exported tree has not. With
GIT_DIR set to the repository, the tree reproduced 1.2's global-route
overflow of 1,504 tracks exactly. ``make release-rebuild RELEASE=1.2`` had
the same fault, and a release tree's make now gets GIT_DIR (commit
21ae377).
