.. ============================================================================
.. 050-release-1v4-gates-beside-banks.rst - gates moved, a route-left miss
.. ============================================================================

Run 050: clock gates beside their banks, and a miss left by the route
=====================================================================

``make signoff SIGNOFF_JOBS=12 THREADS=12`` ran on a clean clone of commit
b9cc702, which moves the 53 clock gates that stand over 300 um from their
registers beside them before the trees are built (run 049). The clock-tree
stage moved 53 gates and estimated the latest sys_clk register at 2.525 ns,
against 2.599 ns in run 049.

The ECO's second round repaired setup to +0.151 ns, but its incremental
route left one path of the register file's read captures at -0.393 ns at
slow, and the third round, which only steps delay cells, kept it:

.. code-block:: text

   == func, repaired              worst slack max  0.151   (second round)
   == func, routed                worst slack max -0.393   tns max -0.402   (third round)

   u_axi_slave.write_pending (cfg_clk) to u_registers.fw_high_capture[14] (sys_clk)
      0.972    9.015 ^ rebuffer24059/X (sg13g2_buf_1)
      2.149    9.649   clock network delay (propagated)
     -0.393   slack (VIOLATED)

The route had lengthened the net of a size-1 buffer that the second round's
repair had left, which then took 0.97 ns. The read captures, gated in
release 1.4, take their clock about 0.35 ns before the mean of sys_clk's
registers, so these cfg_clk to sys_clk paths were already the worst of run
049 (+0.086 ns). The run was stopped before its sign-off step, since the
slack would fail it.

The third round now repairs setup once more when the final wires leave a
miss, and routes the changes with its other steps. Its first form (commit
6241df6) took the slack of the first path that ``find_timing_paths``
returned, which belongs to one path group, and repaired nothing when tried
from this run's routed database (the ECO stage alone, in this run's build
folder). Run 051, a clean clone of that commit, was stopped in its routing
for this reason. The round now reads the worst slack over every group
(commit 7cf8335), and from the same routed database it repaired the miss:

.. code-block:: text

   == func, routed                          worst slack max -0.393   tns max -0.402
   == func, setup repaired on the final wires  worst slack max  0.151   tns max  0.000

Run 052 builds release 1.4 from a clean clone of commit 7cf8335.
