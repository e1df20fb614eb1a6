.. ============================================================================
.. 028-mutant-survivors.rst - three survivors of mutant draws 2 and 3
.. ============================================================================

Run 028: three survivors of mutant draws 2 and 3
================================================

Three mutants of the frozen RTL had survived draws 2 and 3 of sign-off's
mutant check (run 018) with neither a test nor a proof. Two of them now fail
a bench run that was extended for them, and the third is proved equal to the
RTL. Both draws were run with ``signoff run signoff/troyes_dpll.toml --only
mutants -j 2 --seed N``, each into a folder of its own, on a copy of the
tree at commit fd288d0 and, for the figures before, on a copy at commit
d386259. Each draw took 14 to 17 minutes on two cores.

1 Results
=========

The caught counts of each draw are given in the following table, of the 30
mutants over all modules and of the 20 in control logic. The bars are 26 and
14.

=========  ===========  ===========  ===============  ===============
draw       all, before  all, after   control, before  control, after
=========  ===========  ===========  ===============  ===============
seed 2     26           27           18               18
seed 3     26           26           16               17
=========  ===========  ===========  ===============  ===============

The figures before are those of run 018. The three mutants stand in the
draws' ``mutants.csv`` as follows:

.. code-block:: text

   seed 2: 5,all,caught,test=reset_cfg,rtl/sram_256x48.sv:21: u_estimator.macro_enable stuck at 1
   seed 3: 92,control,caught,test=averager,"rtl/dpll_phase_detector.sv:60: bit 14 of the value
           after 'end else if (divided_edge) begin' stuck at 0, in the logic of g_ref[15].u_ref.divide_count"
   seed 3: 103,control,survived,,"rtl/dpll_sequencer.sv:748: 'slot_cycle == 7'd5' stuck at 1,
           in the logic of u_sequencer.track_update"

The three mutants and their answers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 9 8 9 37 37

   * - draw
     - number
     - part
     - mutant
     - answer
   * - 2
     - 5
     - all
     - ``u_estimator.macro_enable`` stuck at 1, so test mode no longer holds
       the estimator memory
     - ``reset_cfg`` (commit c91df49), caught in draw 2
   * - 3
     - 92
     - control
     - input 15's ``divide_count`` bit 14 stuck at 0
     - ``averager`` (commit 6a37f2d), caught in draw 3
   * - 3
     - 103
     - control
     - ``track_update`` loaded in every slot cycle
     - proved equivalent (commit fd288d0); sign-off still counts it as a
       survivor

2 Estimator memory in test mode
===============================

Run 018 set draw 2's mutant 5 aside because INIT rewrites every word that
it could change. That holds only where test mode comes with a reset. A
channel that stays enabled through test mode loses the estimator words
written while ``A_MEN`` is held at 0 and goes on from the old ones, while
the mutant writes them.

The model now takes a ``u_estimator`` write whose clock edge meets test mode
as lost, so that the word keeps its old value, and refuses a run in which
test mode meets a slot's estimator reads, which it does not follow (commit
ca8bece). Every committed case of both releases regenerated unchanged with
it. Note that the specification lists the ``A_MEN`` hold under scan_shift,
while the RTL holds it on ``test_mode`` alone. The model reads it as the RTL
does, as it did the reset bypass in run 018.

``reset_cfg`` raises test mode from slot cycle 87 to 90 of channel 1 in
frame 8 of its second epoch, over the writes of p, f and d of the channel's
last tracking update. Channel 1 now takes its holdover word from the
estimator, so its frame 9 word is formed from the f and d of frame 7. The
reference roots take ``scan_clk`` for those three cycles, but inputs 0 and 2
have stopped by then and are disabled later in the frame, so their counts
are never judged. The mutant fails the run:

.. code-block:: text

   [cycle 32214] ERROR channel 1 frame 9: word 0000024cdbc5, expected 0000011e3eed
   BENCH FAIL channel 1 frame 9: word 0000024cdbc5, expected 0000011e3eed (1 errors)

3 Input 15's divider
====================

``averager`` divided input 15 by 0x2001, so its count never reached bit 14.
It now divides by 0x6001, whose last count (0x6000) needs bits 13 and 14,
stays enabled until its second divided edge 41 frames after the enable, and
``REF_QUALIFIED`` is read two frames after that. The other three fast
inputs stop where they did. The mutant leaves input 15 without an edge:

.. code-block:: text

   BENCH FAIL AXI read 0x0018 (operation 151): read 00001e00, expected 00009e00 under mask 0000ffff (1 errors)

``tests/cases/survivor_mutants.sh`` applies each of the two mutants to a
copy of the RTL, builds the bench and passes only if the named run fails.
The divider is one module for all sixteen inputs, so a parameter picks
input 15 there. Each run of commit d386259 passed on its mutant, and all
twelve runs pass on releases 1.0 and 1.1 with the regenerated data.

4 track_update in every slot cycle
==================================

The mutant loads ``track_update`` in every slot cycle instead of slot cycle
5. Its terms are loaded in slot cycles 0 (``normal_update``) and 1
(``active_valid``, ``buildout_update``), and ``new_edge`` follows
``edge_diff``, which loads at the end of slot cycle 4. All of them then hold
until the next slot, so the mutant differs only in slot cycles 2 to 5. The
six places that read ``track_update`` are the TRACK and SAMPLE gates of both
accumulators, ``snap_commit`` and ``avg_commit`` in the datapath, and the
history read of row 16, and none of them is active there.

``make mutant-proofs`` runs ``tests/formal/track_update.sby``. A checker
bound into ``troyes_dpll`` holds a second register loaded as the mutant
loads ``track_update`` and asserts that it equals ``track_update`` whenever
one of the six readers is active. The mutant and the RTL differ only in that
register, so when no reader can tell the two apart they run alike. Every
module but the sequencer and the datapath is a black box with free outputs,
which lets the memories' data, the configuration, the qualification, the
snapshots and the synchronized reset take any value in any cycle. The
channel status banks, which run on gated clocks, are cut as well. PDR proves
the assertion in 3 to 6 s:

.. code-block:: text

   engine_0: Property proved.  Time =     3.02 sec
   DONE (PASS, rc=0)

The same proof with the load in slot cycle 4, where ``new_edge`` is not yet
final (``tests/cases/track_update_cycle_4.sv``), fails at step 16 and is
expected to:

.. code-block:: text

   Assert failed in troyes_dpll: track_update_check.sv:52.7-52.76
   DONE (FAIL, rc=0)

Sign-off's own equivalence attempt for mutant 103 ran into its CPU limit
without an answer, so draw 3 still counts the mutant as a survivor. The
equivalence checker was tried first, with a synthesized netlist of the
mutant against the RTL, registers unpaired and both resets held for eight
cycles. It reported a difference at ``u_chan_state``'s ``A_ADDR[3]`` for a
netlist of the unmutated RTL as well, so it does not serve for a sequential
proof of this kind, and the proof was written for SymbiYosys.

5 Bench time
============

The bench keeps its twelve runs. The times are given in the following
table. The first row is sign-off's ``rtl_simulation_s`` from ``--only
design,bench`` on the copies of commits d386259 and fd288d0, and the others
are two runs each of ``tb/run_bench.sh`` on a machine shared with other
jobs. The longer run of input 15 adds under a second to ``averager``.

=======================  ============  ============
figure                   before        after
=======================  ============  ============
sign-off, twelve runs    11.69 s       11.64 s
averager                 2.07, 2.15 s  3.17, 2.66 s
reset_cfg                0.40, 0.68 s  0.66, 0.59 s
=======================  ============  ============

6 Estimator mutants of release 1.1
==================================

The release 1.1 estimator had 39 mutants made by hand, each one line of
``dpll_datapath.sv``, ``dpll_accumulator.sv`` or ``dpll_sequencer.sv`` in
the patched sources, and two more were added that move the block check of
row 10 to row 9 and to row 11. Each was built with Verilator from the
sources of commit dd4b4fc and run on the twelve runs of two sets of 1.1
data: that of commit 7384819 (before) and that of commit 640057a (after).
Before, 24 of the 39 passed every run, and so did both moved checks. No run
reached the (f, d) block hold, kept P01 or P02 in LOCK long enough to show,
made the fine shifts of P00', P01' and P02' count, reached a diagonal floor,
set R at 2^23 or above, or raised an alarm on the sign of the margin alone.

The saturation run now goes there (commits f1d02fe and 640057a). Channel
4's checks fall in its last four frames, and the other channels run in new
frames after them:

* Channel 4 holds over from a history average far from f, with a PLIM of
  1,000,000. Its ``|p| >>> 16`` moves by 2^23 in each HOLD update, while
  sqrt(P00') is 1,024 to 2,048 in the four frames checked, so its alarm
  rests on the sign of the margin.
* Channels 5 and 6 are twins on an input with one edge a frame, as channels
  4 and 5 of the holdover run are, and in each of their HOLD updates their
  PLIM is one below and at the model's least PLIM with the alarm low. They
  hold over three times from the estimator. The first time, P11, P12 and
  P01 are below 2^24, Q0 and A2 are 0 and A is 2^23 - 1, so the low halves'
  products make up P00', P01' and P02'. The second time, Q1 and Q2 are
  2^32 - 1 and R is 0xF0F0F0F0, and the block hold comes in the 45th HOLD
  update. The third time, A2 of -2^23 holds P00' at its floor for three
  updates before A2 turns positive.
* Channel 7 holds over from INIT and then tracks with R of 3, then
  4,255,865,405, then 1. The large R rounds P11 and P12 in steps of about
  500, leaving the small block indefinite, and the corrected P22 falls to
  -19 before its floor. The plan had said that this floor needs a
  saturation, and now says how rounding reaches it. The sequence was found
  by a search of the model over random Q and R. The holdover that follows
  shows a P22 left below 0 in its words.

The mutants and the runs that fail on each are given in the following
table, where "four" stands for holdover, saturation, rates and reset_cfg.

====== ================================ ============== =====================
no.    mutant                           before         after
====== ================================ ============== =====================
0      block never held                 passes         saturation
1      hold threshold at 2^48           passes         saturation
2      p written in LOCK                holdover       holdover, saturation
3      P00 written in LOCK              holdover       holdover, saturation
4      P01 written in LOCK              passes         saturation
5      P02 written in LOCK              passes         saturation
6      alarm without the sign of w      passes         saturation
7      alarm without P00'               holdover       holdover, saturation
8      no diagonal floor                passes         saturation
9      P22' saturated, not floored      passes         passes (equal)
10     P11 with K1 RL >>> 22            four           four
11     P12 with K2 RL >>> 22            four           four
12     P00' with A P01H >>> 8           passes         saturation
13     P00' with A P01L >>> 31          passes         saturation
14     P00' with A2 P11H >>> 23         passes         saturation
15     P00' without Q0                  holdover       holdover
16     P01' with A TH >>> 9             passes         saturation
17     P01' with A TL >>> 30            passes         saturation
18     P01' without P02                 passes         saturation
19     P02' with A P12L >>> 32          passes         saturation
20     T without P12                    passes         saturation
21     g from f alone                   holdover       holdover, saturation
22     f corrected with K1 vL >>> 23    four           four
23     d corrected with K2 vH unshifted four           four
24     P22 with K2 P12'L >>> 23         four           four
25     corrected P22 not floored        passes         saturation
26     v saturated to 24 bits           four           four
27     W from ``|p| >>> 15``            holdover       holdover, saturation
28     P11 and P22 at 2^40 in INIT      four           four
29     RH from R[31:24]                 passes         saturation
30     P01L from P01[22:0]              passes         saturation
31     P12L from P12[22:0]              four           four
32     no block check                   passes         saturation
32a    block check in row 9             passes         saturation
32b    block check in row 11            passes         saturation
33     no alarm evaluation              holdover       holdover, saturation
34     P12' not held                    passes         saturation
35     P22' not held                    passes         saturation
36     P11' not held                    passes         saturation
37     P11' saturated, not floored      passes         passes (equal)
38     P00' saturated, not floored      passes         saturation
====== ================================ ============== =====================

After, 37 of the 39 fail a run, and so do both moved checks. The
saturation run fails on each new catch at its first differing output, for
example:

.. code-block:: text

   0    BENCH FAIL AXI read 0x0164 (operation 410): read 00000332, expected 00000132 under mask 000002f3 (4 errors)
   6    BENCH FAIL alarm is 0, expected 1 (4 errors)
   25   BENCH FAIL channel 7 frame 185: word 0000029ccf0c, expected 000002c39d25 (4 errors)
   29   BENCH FAIL channel 5 frame 92: word 00000d369d8d, expected 00000d365774 (4 errors)
   32b  BENCH FAIL channel 5 frame 150: word 000020a9d1fb, expected 000020a9d10b (4 errors)

Mutants 9 and 37 saturate P22' and P11' to 48 bits where pos() floors them,
and no reachable state tells the two apart, since neither sum can be
negative. Every P11 and P22 written is floored at 0 or is 2^32 from INIT,
and Q1 and Q2 are unsigned, so P22 + Q2 is never negative. P12 is never
negative either. P12' adds P22 to it, and the corrected P12 is K2 R, where
K2 is the product of N2, which has the sign of P12', and the reciprocal Y.
Y is positive, and Y Sn stays below 2^44, for each of the 4,194,304 values
of Sn, which was checked once with the model's arithmetic. So
``P11 + 2 P12 + P22 + Q1`` is never negative either. A write lost in test
mode keeps an old word, whose sign is the same.

The saturation run grew from 42,870 to 195,446 cycles. On a shared machine
it took 1.69 and 1.74 s on releases 1.0 and 1.1, against 0.37 to 0.50 s
before, and the twelve runs took 10.8 and 10.6 s. The holdover run is
unchanged, so the bound against the floating-point reference still covers
the same updates.

7 Not run
=========

The proof assumes a reset in its first cycle, so it does not cover the
start from all zeros that sign-off's proofs take, and it covers release
1.0's RTL only. Neither ``gatesim`` nor the coverage check was run on the
extended runs. The other survivors of run 018 stand as they were: in draw 2
mutants 15, 22, 31, 91 and 110, and in draw 3 mutants 5, 12, 20, 26, 104
and 109. Draw 3's mutant 12 (the estimator's read register loaded in test
mode) still passes, since the new test mode covers writes only.
``python3 -m pytest -q tests`` passed (37 tests, 3 expected failures).

The estimator mutants of section 6 were run on release 1.1 only, and
sign-off's mutant draws, ``gatesim`` and the coverage check were not run on
the extended saturation run. Its new channels are not compared with the
floating-point reference, and A2 of -2^23 lies outside any use of A2 as
A^2 / 2^16. Mutant 25 is caught by one sequence of R, Q1 and Q2 found by
search, so a change of the reciprocal or of the K x R rows can lose it
without any run failing. ``python3 -m pytest -q tests`` passed again (37
tests, 3 expected failures), and so did ``python3 -m model.check_slots``.
