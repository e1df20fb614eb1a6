.. ============================================================================
.. 047-clock-gating-1v4.rst - clock gates that release 1.3 left open
.. ============================================================================

Run 047: clock gates that release 1.3 left open
===============================================

Release 1.4 is to draw at most 34 mW on the workload at typical (1.3: 37.08
mW, run 045) with no function changed at the ports. This run closes the
reference output gates once their bank is cleared (design review P1), writes
gates again for the 1,478 flops with enables that release 1.3 leaves
ungated (P9), traces the difference that run 040 found, and commits the
gates that prove equal to release 1.3: 760 more flops behind 36 gates, the
register file's sys_clk banks and the reference domains. The cfg_clk
register file and the AXI slave stay ungated. Every build ran in the work
tree's build folder at 3 threads or fewer. The layout, sign-off and power
analysis were not run.

1 Reference output gates
========================

Each reference unit's output gate opened on ``!sample_enable ||
load_pending``, so a disabled input's 64 timestamp and count flops were
cleared again in every cycle with the gate open. The workload enables inputs
0 to 8 at cycle 9,274 and never enables 9 to 15. Commit 488b423 opens the
gate of a disabled unit only while ``ts`` or ``cnt`` is not zero. The test
needs no register, and a power-up value is cleared in the first disabled
cycle as in release 1.3, so every register keeps its 1.3 value in every
cycle. A flag set after the clear was considered, but it needs one more
ungated flop per unit and leaves a power-up value in place while the flag
powers up set.

``make measure-reference-gates`` (``scripts/reference_gate_duty.py``) runs
the bench's ``workload`` run of ``tests/cases/release_1v2/`` on the RTL with
a probe bound into each reference unit (``tb/reference_gate_probe.sv``). The
probe counts, at each sys_clk edge, the gate's enable, the cycles in which
the unit is disabled, the enabled edges among them and the disabled spells.
The check fails when the 16 gates together pass more than 20% of the
cycles, or when a gate passes more edges while disabled than its unit has
disabled spells. On release 1.3 it reads 57.4%, the figure that run 045
took from the layout's activity, and fails. The open cycles by input are
given in the following table.

=====  ============  ============  =============
input  disabled (%)  1.3 open (%)  1.4 open (%)
=====  ============  ============  =============
0      18.2          24.3          6.1
1      18.2          25.9          7.7
2      18.2          30.1          12.0
3      18.2          19.4          1.3
4      18.2          18.8          0.6
5      18.2          23.0          4.8
6      18.2          21.2          3.1
7      18.2          30.2          12.0
8      18.2          26.0          7.9
9-15   100.0         100.0         0.0
all                  57.4          3.5
=====  ============  ============  =============

Every disabled spell of the workload starts from reset, with the outputs
already zero, so no gate opens while disabled. The runs ``switch`` and
``reset_sys`` disable inputs after loads, and there the gates opened once
in one of two spells (input 0 of ``switch``) and 7 times in 9 spells
(inputs 0 and 2 of ``reset_sys``), and both runs passed the check. Its
bad inputs are in ``tests/cases/gate_probe_*.txt``: the 1.3 probe lines
(57.4%, input 9 open in all 51,063 disabled cycles), a missing unit and a
cut line all fail in ``tests/test_reference_gate_duty.py``.

2 Written gates for the other banks
===================================

The gates of run 040 section 5 were not kept, so they were written again on
the RTL of commit 488b423, in five trials. The first became commit f3d912d,
and each of the others is kept as a patch in ``runs/047/``, applied with
``patch -p1`` to ``rtl/`` of that commit. Each was proved against release
1.3 with ``tools/rtl_equivalence.sh``, the job of ``make rtl-equivalence``
with ``test_mode`` and ``scan_en`` held at 0. The trials and their outcomes
are given in the following table.

==================  ===============================================  =====  ======  ===========================
trial               gates                                            gates  flops   equivalence
==================  ===============================================  =====  ======  ===========================
gains access and    read captures (``first_half``), read data,       4      152     exit 0, 4 min 22 s,
read captures       staged low and high words, on sys_clk                           committed
``cfg.patch``       cfg_clk register file (3 low registers, 16       38     662     exit 1 in 91 s: differ at
                    ratios, 8 channel configurations, 8 captured                    ``s_axi_rdata[10]`` in
                    high words), AXI request captures and read                      frame 18
                    data, with the clear in each enable
``cfg2.patch``      as ``cfg.patch``, each load condition kept       38     662     exit 2 after 534 s: no
                    inside the gated block                                          relation, no port differs
``refs.patch``      each reference domain's ratio and held code      32     608     exit 2 after 511 s: no
                    and count, with the clear in the enable                         relation, no port differs
``refs2.patch``     as ``refs.patch``, load conditions kept inside   32     608     exit 0, 4 min 29 s,
                    the gated blocks                                                committed as d680f1b
==================  ===============================================  =====  ======  ===========================

**Cause of the difference.** The failing job's counterexample counts a
cfg_clk edge in the frame in which the clear ends, and the checker names the
AXI read data gate and the ``s_axi_rdata`` flops at their clock as suspects,
with release 1.3's register holding its value where the candidate's loads
(``tools/README.rst``, section 7). A gate written on a bank with an
asynchronous clear holds the clear in its enable, since a simulator that
starts with the clear already low clears such a bank only at clock edges
under the clear (plan section 7.2). The gate is therefore open at the
cfg_clk edge at which the clear ends. The gated register, whose D input is
the load value alone, loads at that edge, and release 1.3's register, whose
load condition is a data enable, holds. The proof's model places the
clear's end and the clock edge in one frame and may count the edge after
the clear, which is how the difference reaches ``s_axi_rdata``. In the
design the clear never ends at a counting edge. ``cfg_rst_n_sync`` is
released either by the cfg_clk reset synchronizer, whose output rises after
a cfg_clk edge, or by the clear delay one sys_clk cycle before the first
cfg_clk edge, and the removal check holds it there. The difference is thus
an artefact of the proof at the clear's release, not a change of function
at the ports, and no port sequence fails while the clear is released as
designed.

Two further jobs support this cause, and neither is a pass. The failing job
run again with an edge in the frame of the clear's end not counted found no
port that differs and no relation (exit 2 after 854 s). ``cfg2.patch``,
which keeps each load condition as a data enable behind the gate so that
the edge at the clear's end loads nothing, also found no port that differs
in the standard job.

**Reference domains.** The first reference trial failed in the same way
(exit 2, with the held code gate and ``fine_held`` at its clock as
suspects), on banks that also clear asynchronously, on the reset
synchronizer's bypass output. With the load conditions kept inside the
gated blocks (``refs2.patch``) the reference domains proved equal, which
confirms the cause. The cfg_clk banks in the same form still found no
relation. Run again with 1,500 s, the search ended after 16 min with no
relation and no port that differs, before its budget was spent, so a longer
budget does not decide it. The checker then asks for a named reset, which
the project's job does not give, so the cfg_clk register file and the AXI
slave stay ungated.

The banks that stay ungated are given in the following table.

==================================  ======  ============================================
bank                                flops   cause
==================================  ======  ============================================
cfg_clk register file and AXI       677     with written gates the proof finds no
slave                                       relation between registers behind a gate
                                            and an asynchronous clear (exit 2), and
                                            the first form differs only at the
                                            clear's release in the proof's model
gains request outputs and state     33      load in every cycle or hold state, so
(sys_clk side of the registers)             there is nothing to gate
==================================  ======  ============================================

3 Counts before and after
=========================

``make synth THREADS=3`` was run on release 1.3's RTL (``build/base13``) and
on commit b8cde33, and ``scripts/clock_gating.py`` counted both netlists. The
units that change are given in the following table.

==================  =====  =========  =========  =========  =========  ===========
unit                flops  gates 1.3  gates 1.4  gated 1.3  gated 1.4  ungated 1.4
==================  =====  =========  =========  =========  =========  ===========
``g_ref[n].u_ref``  2,016  16         48         1,024      1,632      384
``u_axi_slave``     109    0          0          0          0          109
``u_registers``     828    0          4          0          152        676
all                 8,220  390        426        4,837      5,597      2,623
==================  =====  =========  =========  =========  =========  ===========

The register file's new gates drive 48, 36, 36 and 32 flops, and each
reference domain's 16 and 22. By clock root, sys_clk holds 4,989 gated and
1,638 ungated flops (1.3: 4,837 and 1,790), the reference clocks 608 gated
and 304 ungated (1.3: 0 and 912), and cfg_clk's 681 stay ungated. The
ungated reference flops are the divide counts, toggles and reset
synchronizers, 19 a domain. Synthesis of commit b8cde33 gave 52,619 cells
against 52,444 and 835,285 um2 of standard cells against 831,051, a growth
of 0.5%.
Every written gate has SCE on ``scan_en`` (82 of 426, the inferred gates
being tied until the scan swap).

4 Power estimate
================

Plan section 14.5 estimates the change from the flops' own power of release
1.3 (run 045), with a gated flop's clock pin power taken as proportional to
its gate's open share and a reference flop's to its clock's rate. The
reference output flops fall from 3.41 to about 0.21 mW, the register file's
152 newly gated flops from 0.74 to about 0.12 mW and the reference domains'
gated flops from 0.42 to about 0.24 mW. With the new gates' own power this
saves about 4.0 mW and brings the workload from 37.08 mW to about 33.1 mW,
0.9 mW under the 34 mW of release 1.4. The tree cells behind the reference
output gates save more, which is not estimated. The figures are estimates
from typical power on the 1.3 layout, not sign-off results.

5 Proofs and simulations
========================

The proofs and simulations of the committed changes are given in the
following table. Each equivalence job ran at 3 threads.

=====================================================  ===========================================
run                                                    result
=====================================================  ===========================================
``make rtl-equivalence RTL_GOLDEN=7f8f3ea``, commit    exit 0, 3 min 51 s
488b423 (reference output gates)
``make rtl-equivalence RTL_GOLDEN=7f8f3ea``, commit    exit 0, 4 min 59 s
f3d912d (register file's sys_clk gates)
the same on commit d680f1b (reference domains) with    exit 0, 4 min 31 s
CONFIG at version 1 (``RTL_CANDIDATE``)
``CASES=tests/cases/release_1v2/ tb/run_bench.sh``     14 of 14 runs pass
on commits 488b423 and f3d912d, and on d680f1b with
CONFIG at version 1
the same bench on commits fe3b34d and d680f1b          13 pass, ``registers`` fails on its two
                                                       CONFIG reads (``read 00000208, expected
                                                       00000108 under mask 0000ff0f``), as
                                                       expected
``make measure-reference-gates``, commit 488b423       PASS, 3.5%
``make mutant-proofs PROOF_JOBS=3``, commit d680f1b    every proof passes and every bad input
                                                       fails as listed, 16 min 3 s
``make measure-reference-gates``, commit b8cde33       PASS, 3.5%
``python3 -m pytest -q tests``, commit b8cde33         104 passed, 12 xfailed in 35 s
``scripts/clock_gating.py`` on both syntheses          PASS
=====================================================  ===========================================

The CONFIG change of commit fe3b34d is a change of function at the ports
and is not proved against release 1.3. The bench's ``registers`` run is
the only run that reads CONFIG, and its expected words for release 1.4 are
not yet written.

6 Not run
=========

The layout, the clock tree, sign-off, power analysis and the layout's gate
activity (``make measure-gates``) were not run, so the power figures are
estimates and the new gates' enables are not timed. The four new sys_clk
gates drive 32 to 48 flops each and need a tree of their own, and the 32
reference gates add a level to each reference tree. The cfg_clk gates were
not tried in a job with a named reset. No gate was written for
the 27 flops that release 1.3 left on their enables by choice.
The CI flow lane (placement, the placed netlist's equivalence, the early
sign-off) and sign-off's function checks (bench under sign-off, mutants,
coverage) were not run. The bench's ``registers`` run fails on CONFIG
until its release 1.4 words are written.
