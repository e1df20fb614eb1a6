.. ============================================================================
.. 033-release-1v1-survivors.rst - three survivors of release 1.1's mutant check
.. ============================================================================

Run 033: three survivors of release 1.1's mutant check
======================================================

The mutant check of release 1.1's sign-off configuration passed its bar with
three survivors that had neither a test nor a proof. All three are now proved
equal to the design with SymbiYosys, in the way of run 028 (three survivors of
mutant draws 2 and 3), section 4. A checker bound into ``troyes_dpll`` holds
the register that the mutant changes, or marks it while it differs, and
asserts that no reader meets a difference. Every module outside the units
concerned is a black box with free outputs, and each proof assumes a reset in
its first cycle. The proofs read the release 1.1 sources that ``make
eco-sources`` writes. No bench run was changed.

1 Results
=========

The three survivors and their answers are given in the following table. The
time is PDR's own, from two runs of ``make mutant-proofs``.

.. list-table::
   :header-rows: 1
   :widths: 8 9 37 28 18

   * - number
     - part
     - mutant
     - answer
     - PDR time
   * - 2
     - all
     - ``u_sequencer.lead_row[6]`` stuck at 0 in the row match of row 31's
       acc0 entry, so its split write of v is issued again at row 95
     - proved equivalent, ``tests/formal/split_row.sby`` (commit 4bff6cd)
     - 0.61, 0.67 s
   * - 96
     - control
     - ``u_freq_monitor.at_cycle[6]`` inverted for ``idle_next``
     - proved equivalent, ``tests/formal/idle_next.sby`` (commit 911def5)
     - 8.20, 9.54 s
   * - 98
     - control
     - ``u_datapath.hist_load`` stuck at 1 for ``old_sample``
     - proved equivalent, ``tests/formal/old_sample.sby`` (commit 97731f4)
     - 6.72, 8.37 s

Each proof has a bad-input task that changes the mutant's condition to one
that is not equivalent and must fail. Its bind file is kept in
``tests/cases/`` beside ``track_update_cycle_4.sv``. The three failed as
expected in both runs.

2 Split write at row 95
=======================

A row's acc0 entry sits in the sequencer's control register one cycle ahead
of the row. acc0 selects its operands in that cycle and writes its
destination and its running sum at the end of the next. The mutant issues
``sat(FW - f')`` into ``split_operand`` again when the lead row is 95, so acc0
writes ``split_operand`` and its running sum at the end of slot cycle 95,
where the design's acc0 is idle. acc1 writes nothing in that cycle, so the
choice between the two results changes no other register.

Both registers are written again early in the next slot: the running sum by
row 4 (P11 + Q1) and ``split_operand`` by row 7 (T), both ungated. Their
first readers come later, in row 8 (the running sum as an operand), row 9
(the split halves as products) and row 10 (the block check). Rows 0 to 3 and
the monitor window after the last channel read neither, so the RTL author's
reading holds, and it holds for the running sum as well.

The checker marks both registers from the end of the mutant's extra
accumulate cycle until the design writes each again, and asserts that no
multiplier takes a split half and no accumulator or block check reads acc0's
running sum while it is marked. A mark is cleared only by an ungated write,
which keeps ``block_held``'s data out of the proof and can only make the
assertion harder to meet. The write placed at row 5 instead
(``tests/cases/split_row_5.sv``) overwrites the P11 + Q1 that row 8 reads,
and fails:

.. code-block:: text

   engine_0: Property proved.  Time =     0.61 sec
   DONE (PASS, rc=0)
   Assert failed in troyes_dpll: split_row_check.sv:89.7-89.43 (_witness_.check_2669)
   DONE (FAIL, rc=0)

3 idle_next outside turn cycle 6
================================

Run 018 set this mutant aside on the argument that ``idle_old`` changes only
in turn cycle 4, so the mutant loads the same ``idle_next`` in turn cycle 5
and holds it through turn cycle 6, and that its two readers, ``timed_out`` in
turn cycle 7 and the u_monitor write in turn cycle 14, come later. The proof
keeps the sequencer, whose window counter that argument rests on, and the
monitor. Its checker loads a second ``idle_next`` in every cycle but turn
cycle 6 and asserts that it equals the monitor's in turn cycle 7 and in every
u_monitor write of a turn. The memories' read data, the configuration and
the reset are free.

Skipping turn cycle 5 as well (``tests/cases/idle_next_skip_5.sv``) leaves
the count of the previous input for ``timed_out``, and fails in the first
monitor window after a frame of slots. That task writes no trace, since
replaying 776 cycles took longer than finding them:

.. code-block:: text

   engine_0: Property proved.  Time =     9.54 sec
   DONE (PASS, rc=0)
   engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 776.  Time =    11.21 sec
   DONE (FAIL, rc=0)

The monitor is the same in both releases, but the proof was run on the 1.1
sources only.

4 old_sample in every cycle
===========================

``old_sample`` is loaded in the cycle of row 19 and read once, by row 21's
acc1 entry (``HIST_SUM - OLD_SAMPLE``, gated by a due sample). The history
read of row 16 reaches the macro one cycle later, and the read register beside
the macro takes the macro's output in the cycle after that, so the register
holds the sample from row 19 on. It loads only in the cycle after a read of
its own bank, the bank select follows the channel, and row 16 issues the only
history read of a slot. The mutant therefore takes the same word in rows 20 and 21
as the design took in row 19.

The proof keeps the sequencer, the datapath and the four history read
registers, and leaves the macros' outputs free. Its checker loads a second
``old_sample`` from the history read data in every cycle and asserts that it
equals the datapath's whenever either accumulator selects ``old_sample``. A
load in row 18 instead (``tests/cases/old_sample_row_18.sv``) takes the read
register before the sample arrives, and fails:

.. code-block:: text

   engine_0: Property proved.  Time =     8.37 sec
   DONE (PASS, rc=0)
   Assert failed in troyes_dpll: old_sample_check.sv:39.7-39.71 (_witness_.check_2712)
   DONE (FAIL, rc=0)

The 1.1 datapath reads ``phase_magnitude`` ahead of its declaration, so the
1.1 proofs read it with slang's ``--allow-use-before-declare``.

5 Time
======

The time of ``make mutant-proofs`` is given in the following table, on a
machine shared with other jobs. Each proof is a target of its own
(``mutant-proof-split_row`` and so on), so ``make -j`` can run them side by
side.

=============================  ======================  =======
proof                          before (track_update)   after
=============================  ======================  =======
track_update, both tasks       12 s                    12 s
split_row, both tasks                                  6 s
idle_next, both tasks                                  14 s
old_sample, both tasks                                 27 s
``make mutant-proofs``         12.1 s                  61.8 s
=============================  ======================  =======

6 Not run
=========

Sign-off's mutant check was not run again, and it does not read these proofs,
so it still counts the three mutants as survivors. The draw's mutant list was
not at hand, so each checker models its mutant from the description in the
check's report. The proofs start from a reset, not from the all-zero state
that sign-off's own proofs take. ``make test`` was not run as a whole, since
its sign-off stage needs more cores than were free. The bench and its data
are unchanged, and ``python3 -m pytest -q tests`` passed (37 tests, 3
expected failures).
