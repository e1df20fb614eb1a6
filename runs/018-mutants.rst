.. ============================================================================
.. 018-mutants.rst - mutant draws and the tests they asked for
.. ============================================================================

Run 018: mutant draws and the tests they asked for
==================================================

Sign-off's mutant check ran on the frozen RTL (commit 18d3bc4) for the
default draw and for seeds 2 and 3, each with ``signoff run
signoff/troyes_dpll.toml --only mutants -j 4 [--seed N]``, once with the
testbench and cases of commit 483de5b and once with those of commit
8725c33, which later commits change only in wording. Each draw took 6 to 10
minutes. Seeds 2 and 3 failed the bar of the mutants
over all modules:

.. code-block:: text

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved
   equivalent, 1 set aside)
   fail all: 66.667 % (at least 85), 20 of 30 caught (2 others proved
   equivalent)

The first run of seed 3 read case files that were being rewritten, and
five of its control mutants failed on a pin operation that its bench did
not know. Seed 3 was run again on a copy of the tree at commit 483de5b, and
the figures below are from that run.

1 Results
=========

The caught shares are given in the following table, of the 30 mutants over
all modules and of the 20 in control logic. The bars are 26 and 14.

=========  ===========  ===========  ===============  ===============
draw       all, before  all, after   control, before  control, after
=========  ===========  ===========  ===============  ===============
default    29           30           19               19
seed 2     22           26           17               18
seed 3     20           26           14               16
=========  ===========  ===========  ===============  ===============

2 Test mode
===========

No bench run raised ``test_mode``, so the reset bypass of every
synchronizer went unchecked, and so did the clock roots' select of
``scan_clk``. The default draw's survivor held the bypass select of input
10's reference domain at 0. The testbench now drives ``test_mode`` as a pin
(commit a5649d9). It moves three quarters into a cycle, where both clocks
are low, and ``scan_clk`` then runs with ``sys_clk``. design.json gives
``scan_clk`` that period (commit a9a48ad), since sign-off's bench check
wants the period of every clock that a run toggles. The model takes a reset
moved in test mode as acting at the next edge (commit 3e7c8c9).

The run ``reset_sys`` ends with ``rst_n`` in test mode. The update due in
the cycle after the assertion must not be sent, and cycle 0 is the cycle of
the release. All sixteen inputs then run at ratio 1024 from one reference
of eight cycles, so that the first divided edge falls eight frames after
cycle 0. The reference domains count ``scan_clk`` edges from the pin until
``test_mode`` falls, and the first monitor turn finds no edge, so the turn
that sees the first edge judges that edge's own timestamp against PNOM with
a tolerance of 14 fine units. An input whose domain left reset two cycles
late, kept its count through the reset, or whose sampler made a false
change at the release, is not qualified in frame 9. A first edge one frame
after cycle 0, as first tried, let an early edge fall into the first turn,
and the survivor of seed 2 at input 11 (``divide_count`` never reset)
passed.

The run ``reset_cfg`` ends with ``cfg_rst_n`` in test mode. The slot that
starts in the next cycle must find its channel disabled, and a write that
waits at the release is taken in the cycle after VALID. Register reads wait
until test mode ends, because their capture assumes cfg_clk at half
sys_clk and returns old data at the scan rate. ``cfg_clk_o`` must follow
``scan_clk`` in every test-mode cycle. ``tests/cases/no_test_bypass.sh``
builds the bench on RTL without the bypasses and on RTL whose cfg_clk root
ignores ``test_mode``, and passes only if both runs fail on each:

.. code-block:: text

   reset_sys fails: BENCH FAIL synth_valid high in reset (4 errors)
   reset_cfg fails: BENCH FAIL AXI write 0x0008 (operation 60): accepted 3
   cycles after VALID, at most 1 expected (3 errors)
   reset_sys fails: BENCH FAIL cfg_clk_o does not follow scan_clk in test mode

3 Holdover estimator
====================

Every word sent in holdover was already compared with the model. The phase
estimate p reaches the ports only through the phase alarm, and the holdover
run crossed its PLIM once. Channels 4 and 5 of that run are now twins on an
input with one edge a frame, which both slots see alike, with estimator
gains of many bits set (A of 0x018D37, odd Q0 to Q2 and R). In each of nine
holdover frames their PLIM stands one below and at the model's
``|p| >>> 16`` for the next update, so their two phase alarms give
``|p| >>> 16`` exactly (commit a13721f). CHAN_STATUS of both twins and
CHAN_FW of channel 2 are read in every holdover frame. A cleared bit of A, a
stuck bit of p and a cleared bit 0 of Q1 each fail the new run, and each
passed the old one.

Note that p is cleared when a channel enters HOLD from LOCK, and the phase
alarm is set only in HOLD, so the correction of p in LOCK never reaches an
output. With it go K0, P01, P02 and P00, which feed only that correction
and one another, and A2 and Q0, which feed only P00. Mutants there change
no output of the block.

4 Other tests
=============

Commit 8725c33 added the tests given in the following table, each with the
survivor of seeds 2 and 3 that it now catches.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - test
     - mutant
   * - ``saturation``: channels 2 and 4 clamp I and FW at both signs with
       limits of alternate bits, each bit below 2^42 set in one of them
     - acc0's FWLIM bit 34 stuck at 0
   * - ``rates``: a gains read of a zero word meets the first free cycle of
       the slow inputs' monitor turns
     - TIMEOUT loaded outside turn cycle 5
   * - ``reset_cfg``: ``cfg_rst_n`` in test mode cuts a wide pair between its
       words, and the next pair must land whole
     - ``apply_high`` kept through the cfg reset
   * - ``reset_cfg``: both resets released together in test mode
     - divider-hold term taken in test mode
   * - ``reset_cfg``: input 0 enabled inside its own monitor turn, with PNOM
       at its first edge's timestamp
     - ``turn_enabled`` stuck at 1

5 Survivors
===========

The mutants that still survive are given in the following table with the
reason why each has no test.

.. list-table::
   :header-rows: 1
   :widths: 9 8 9 37 37

   * - draw
     - number
     - part
     - mutant
     - reason
   * - default
     - 95
     - control
     - ``at_cycle[6]`` inverted for ``idle_next``
     - equivalent, see below
   * - 2
     - 5
     - all
     - u_estimator's A_MEN not held in test mode
     - test mode only, and INIT rewrites every word that it could change
       before the word is used
   * - 2
     - 15
     - all
     - divider-hold term of ``cfg_rst_n_sync`` never taken
     - equivalent: whenever the divider is held, the cfg_clk synchronizer is
       cleared through its own hold input too
   * - 2
     - 22
     - all
     - A2 bit 22 stuck at 0
     - feeds P00 only, so no output
   * - 2
     - 31
     - all
     - P02 loaded from estimator word 1
     - feeds K0 and P00 only, so no output
   * - 2
     - 91
     - control
     - gains answer without waiting for ``first_half``
     - answers one cfg_clk cycle sooner, within the specification's latency
       range
   * - 2
     - 110
     - control
     - Q0 loaded from every gains word
     - feeds P00 only, so no output
   * - 3
     - 5
     - all
     - acc1's negative saturation of the Newton step, bit 0
     - unreachable, since the Newton step stays near 2^21
   * - 3
     - 12
     - all
     - u_estimator's read register loaded in test mode
     - test mode only, where it reloads the macro's held output
   * - 3
     - 20
     - all
     - sign run of the normalizer at bit 14
     - needs S below 2^14 with P'12 above it; not attempted
   * - 3
     - 26
     - all
     - Sn loaded outside its shift cycle
     - equivalent: the idle cycles load the same Sn from S
   * - 3
     - 92
     - control
     - input 15's ``divide_count`` bit 14 stuck at 0
     - needs a ratio above 2^14 on input 15, a long counter
   * - 3
     - 103
     - control
     - ``track_update`` taken in every slot cycle
     - its terms are held for the slot and final by slot cycle 5, and the
       first row that reads it is row 16; likely equivalent, not proved
   * - 3
     - 104
     - control
     - A2 loaded from every gains word
     - feeds P00 only, so no output
   * - 3
     - 109
     - control
     - Q0 loaded from every gains word
     - feeds P00 only, so no output

The monitor's mutant of the default draw loads ``idle_next`` in every turn
cycle except 6 instead of only in 6. ``idle_old`` changes only at the end
of turn cycle 4, and the window counter steps through the turn cycles one
by one, so the mutant loads the same ``idle_next`` in turn cycle 5 and
holds it through cycle 6. The two designs differ only during turn cycle 6,
where nothing reads ``idle_next``: ``timed_out`` takes it in cycle 7 and the
u_monitor write in cycle 14, and a reset clears both. No proof was run,
since one needs the window counter's invariant, on which sign-off gave up
within its minute. The design review has no table for such notes, so none
was added there.

6 Bench time
============

The bench keeps its twelve runs. The run time is sign-off's
``rtl_simulation_s`` from ``--only bench`` on the tree of commit 483de5b and
from ``--only design,bench,coverage`` after commit a9a48ad. The other rows
are single runs of ``tb/run_bench.sh`` on a machine shared with other jobs.
The times are given in the following table.

=======================  ========  ========
figure                   before    after
=======================  ========  ========
sign-off, twelve runs    7.78 s    9.32 s
holdover                 0.72 s    0.82 s
reset_sys                0.63 s    1.02 s
reset_cfg                0.49 s    0.69 s
line coverage            99.13%    99.13%
branch coverage          98.34%    98.34%
=======================  ========  ========

7 Not run
=========

The whole sign-off and its ``gatesim`` were not run. The bench now raises
``test_mode`` in two runs, which the netlists must also pass, and that is
unchecked. No formal proof was run for the mutants called equivalent above.
``python3 -m pytest -q tests`` passed (27 tests).
