.. ============================================================================
.. 011-scan-crossings.rst - crossings and structure on the placement
.. ============================================================================

Run 011: crossings and structure at placement
=============================================

Sign-off's crossings and structure checks need no routing, so they were run
on the placed DEF of run 010 (``signoff run ... --only crossings,structure
-D layout=...``) before the first full pass.

The first run listed 8,159 crossings with no entry. Most of them were the
port resets reaching about 2,600 sys_clk and 890 cfg_clk registers, which
run 010 cured by keeping the reset synchronizer's test bypass one mux cell.
With the crossings then listed (reset, synchroniser, qualified and static
schemes) one item still failed:

.. code-block:: text

   fail synchroniser/g_ref[*].u_ref.edge_toggle: ... stage 1 of 2
   (g_ref[5].u_ref.u_sample_fall.first_stage) must feed one flip-flop of its
   own clock and nothing else, and feeds g_ref[5].u_ref.u_sample_fall.second_stage,
   scan_lockup_0_0

The falling-edge samplers lead scan chain 0, and the last of them was
followed by the lockup latch into the reference roots. The stitch now moves
a register of the same root behind any synchronizer first stage where the
root changes, so no lockup latch follows a first stage.

The results are given in the following table.

============================ ============== ==============
item                         before         after
============================ ============== ==============
crossings                    1 of 2 passed  8 of 8 passed
structure                    4 of 6 passed  7 of 7 passed
lockup latches               25             25
setup WNS at placement       0.000 ns       0.000 ns
============================ ============== ==============

The scan shift simulation found, on an earlier placement, that the lockup
latch after a falling-edge flop took its gate from the inverted clock and
held one bit too many on chain 0; the new order also removes that case,
which the next full pass checks again.
