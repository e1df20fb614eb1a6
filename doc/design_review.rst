.. ============================================================================
.. design_review.rst - plan review findings and their coverage
.. ============================================================================

======================================
Troyes-DPLL design review
======================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below gave a concrete failing case,
was accepted, and changed the plan as stated. A second review of the plan
added the cases of section 3. The estimator change of release 1.1 was
reviewed in the same way, by a reviewer who had only the requirements and
the 1.1 specification, and its findings are in section 4. The release 1.2
estimator was reviewed against its specification and reference model, and its
findings are in section 5. The power plan of release 1.3 was reviewed by a
reviewer who had not written it, and its findings are in section 6. The
release 1.4 estimator and the changes of release 1.5 were reviewed in the
same way, and their findings are in sections 7 and 8. The "Covered by" column names the bench run,
script or sign-off item that shows each case; a row whose coverage does not
exist yet says so.

2 First review
==============

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Twelve serial dependent steps of eight cycles give each multiplier one
       operation every 8 cycles, 24 products per update, against about 35
       needed.
     - serious
     - The microprogram issues an independent product into each multiplier
       in every cycle (192 per slot); only the longest dependent chain must
       fit twelve steps; estimator words held in registers for the slot;
       fixed port schedule for each macro.
     - ``python3 -m model.check_slots`` on model/slot_table.csv; every
       update compared with the model in every bench run; goal
       ``update_slack_cycles``.
   * - O2
     - The synchronizer catches the toggle 1 to 2 ns after the edge, so late
       edges are stamped one cycle (64 codes) later, and a slowly drifting
       reference gets a 7.5 ns square wave on its phase error.
     - serious
     - Two samples of the toggle half a cycle apart, each taking a window
       of 32 fine codes, with the early codes' falling sample taken a cycle
       later; a 0 to 1.6 ns delay window on the toggle path, which leaves
       every code 1.05 ns from its sampler's edges and so bounds the code's
       alignment with the block's sys_clk to 1.05 ns (specification section
       4.3).
     - Bench run ``test=finecode`` (every code, zero toggle delay); the
       toggle window in the sign-off timing report (slack in func and
       scan_shift at every corner). No bench run drives a toggle delay or a
       misaligned code.
   * - O3
     - With an acknowledge, a 1 Hz reference at ratio 1 loses two edges in
       three; without a minimum ratio, 156.25 MHz divided by 4 or less
       overwrites its fine code before capture.
     - serious
     - Open-loop toggle, data held one divided period, divided period of at
       least 6 cycles, flagged by the monitor; ratio changed only while
       disabled; edge count with every toggle.
     - Bench run ``test=rates`` (long period at ratio 1, 8 kHz,
       156.25 MHz at ratio 8, ratio 4 flagged).
   * - O4
     - The shared read register beside u_gains is reloaded by the datapath
       before the cfg_clk side samples an AXI read.
     - moderate
     - The AXI path has its own sys_clk read register; its access waits for
       a free cycle; interface.rst gives the latency range.
     - Bench run ``test=gains_access`` (both cfg_clk phases).
   * - O5
     - A 48-bit limit written as two AXI words is used half-written.
     - moderate
     - Staging register, applied in the monitor window.
     - Bench run ``test=gains_access`` (limit changed in mid-traffic,
       every update checked).
   * - E1
     - rst_n alone cuts a cfg_clk pulse short and stops cfg_clk_o, leaving
       the AXI slave inconsistent.
     - serious
     - Divider reset only while both resets are asserted; AXI ready held
       low from a cfg_clk copy of the sys_clk reset; SLVERR for a request
       accepted before rst_n.
     - Bench run ``test=reset_sys`` (rst_n in each sys_clk phase of cfg_clk, during AXI traffic).
   * - E2
     - A 1010 pattern shifted through a reset synchronizer or an
       input-disable bit clears whole domains during scan shift.
     - serious
     - Reset synchronizers pass the port reset while test_mode is 1; the
       disable terms are masked; the scan_shift SDC holds both resets at 1.
     - ``make scan-sim`` (scripts/scan_shift_sim.py): random and 1010
       patterns through all eight chains of the netlist, every bit checked.
   * - E4
     - Ratio and enable paths into the reference domains are timed as
       synchronous, with windows of 0.1 to 0.2 ns.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       on each; the ratio as a static crossing, the enable as a reset.
     - Sign-off ``crossings`` and ``constrained`` in func at both corners;
       ``signoff --early`` in CI.
   * - E5
     - An asynchronous reset of one domain cuts a memory access in
       mid-cycle.
     - moderate
     - Both resets synchronized on assertion and release; A_MEN and A_WEN
       clear on a clock edge; the specification lists which contents
       survive.
     - Bench runs ``test=reset_sys`` and ``test=reset_cfg`` (u_gains writes
       and reads and channel state write-back cut by each reset, read back);
       recovery and removal slack in the sign-off ``slack`` check.
   * - B1
     - Rotated SRAMs' Metal4 supply strips run parallel to Metal5 stripes, so
       no via is made and the supply pins float.
     - serious
     - Only u_monitor is rotated; it has its own TopMetal1 macro grid with
       stacked vias and a VDD stripe in its VDDARRAY band.
     - scripts/check_floorplan.py (every macro supply pin connected);
       sign-off ``macros`` and ``grid``.
   * - B2
     - History 2 overlapped u_monitor.
     - serious
     - Histories 2 and 3 back to back east of the south window.
     - scripts/check_floorplan.py (overlaps, halos, pin windows); sign-off
       ``placement``.
   * - B3
     - The SRAM skew group was justified by a read path that has slack, and
       its hold effect was stated backwards.
     - moderate
     - Group justified by SRAM input hold at the slow corner, offset of at
       least 0.7 ns there.
     - The skew schedule's justification rows, SRAM input hold slack at
       sign-off, hold-buffer area in scripts/check_utilization.py
       (``make measure``).
   * - B4
     - One offset cannot hold within 150 ps at every corner, since buffer
       delay scales by about 0.6 from slow to fast.
     - moderate
     - The slow offset is the design's; the typical and fast offsets are
       derived from the tap chains at the clock-tree stage, before routing,
       and the routed arrivals are held to them at each corner.
     - scripts/check_schedule.py against routed arrivals at each corner
       (``make measure``).
   * - B5
     - u_gains stood 19.5 um from u_estimator with its pins facing the gap.
     - moderate
     - u_gains unrotated under the keep-out, pins facing a free band.
     - scripts/check_floorplan.py (clearance in front of every pin face).

3 Second review
===============

The cases of the second review, found by reading the plan, are given in the
following table with what was done for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A hold false path on the toggle overrode its minimum delay, and
       ignored latency let two inputs reach their samplers 3.8 ns apart for
       one edge position, so some codes were stamped a cycle off.
     - serious
     - The toggle path is bounded by min and max delay counted with clock
       latencies, checked at both corners; FINE_SPLIT is a register set from
       the measured window.
     - Toggle window in the sign-off ``slack`` check at every corner of both
       modes; bench run ``test=finecode``.
   * - S2
     - With both resets asserted, cfg_clk stops, so the cfg_clk reset
       synchronizer never clears and the AXI slave keeps power-up values.
     - serious
     - While the divider is held, the cfg_clk reset synchronizer and the
       registers behind it clear asynchronously.
     - Bench run ``test=reset_cfg`` (both resets together); ``make x-sim``
       (four-state netlist simulation, both resets released together from
       X).
   * - S3
     - No rule for an update without a new edge: reusing the last error
       integrates it 130,000 times a second at 1 Hz.
     - serious
     - Each update checks the edge count; without a new edge only the
       estimator's prediction runs and FW is sent again; gains are per
       reference sample.
     - Bench run ``test=rates`` (slow reference, prediction-only
       updates against the model).
   * - S4
     - Nothing initialized the state memories after power-up or a reset in
       mid-slot.
     - serious
     - Every channel passes two INIT updates after rst_n and on enable,
       writing its state, estimator and history words; no output meanwhile.
     - Bench runs from random memory contents; sign-off ``gatesim`` from
       random starts.
   * - S5
     - The plan did not say which edge ref_fine describes.
     - moderate
     - The code describes the edge at which it is sampled, valid from 2.0 ns
       before to 0.0 ns after it; ref_fine has input delays against its own
       ref_clk.
     - Bench run ``test=finecode`` (codes driven only in their window);
       ``ref_fine`` input delays in the func SDC.
   * - S6
     - A second wide write could overwrite the first in the staging
       register before it was applied.
     - moderate
     - The staging register stays busy until applied; a further wide write
       or a read of the pending pair waits.
     - Bench run ``test=gains_access`` (second wide write while pending,
       read of a pending pair).

4 Review of the release 1.1 estimator
=====================================

The reviewer worked cases through sections 5.1 to 5.6 and 6.2 of the 1.1
specification and ran them on the reference model and its floating-point
reference. The units of P00 to P02, the shifts of the HOLD terms, the K x R
rows, the block hold within 50 HOLD updates at Q1 = Q2 = 2^32 - 1, the
reciprocal (within 3 LSB of 2^44 / Sn, from below), the alarm's widths, the
INIT values and the slot table's operand order were found sound. The
findings are given in the following table. None changed the release 1.1
RTL, whose layout was being signed off, so the open ones are listed in the
README and in section 5.4 of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A slow reference leaves many prediction-only updates between edges,
       in which P11 grows by about n^3 Q2 / 3 and passes 2^47, so the (f, d)
       block is held while the reference is still tracked. At the next edge
       K2 is about 3 / (2 n_h), with n_h the update where the hold began,
       and the drift error is multiplied by 1 - K2 n at each edge. With
       Q1 = Q2 = 2^16 and 3,000 updates between edges (43 Hz), d reaches
       -5.5e7 at the fifth edge and grows; at 1 Hz it swings by 1e11. The
       floating-point reference does the same.
     - serious
     - Open. The covariance should advance per reference sample in LOCK
       (the k elapsed updates in closed form at the tracking update), which
       changes the slot program. Until then section 5.4 states the
       condition: Q2 and the edge spacing must keep P11 below 2^47 between
       edges.
     - Not covered: no bench run has a reference slower than about one
       edge in 1,900 updates with nonzero Q2.
   * - R2
     - A holdover that follows prediction-only updates starts from p = 0,
       although the phase was not observed since the last edge: at 1 Hz
       with a drift of 2 FW units per update the error accrued since that
       edge is about 0.46 ns while the alarm stays low at PLIM = 10,000.
     - moderate
     - Open. Write p and P00 to P02 as 0 only in tracking and build-out
       updates, and run the HOLD terms in prediction-only updates too (a
       write-enable change, since the slot issues them in every update).
     - Not covered.
   * - R3
     - The bound against the floating-point reference fails with
       Q1 = Q2 = 0: the subtracted ``(K2 * P12'L) >>> 22`` floors to 0 once
       K2 P12' is below 2^23, P22 stalls at 33 instead of 0.47, and P11 at
       tracking update 300 is 40,571 against 13,911.
     - moderate
     - Section 5.4 now states the bound for the cases measured only, with
       Q1 and Q2 at 2^16, and gives the Q = 0 case as a known precision
       limit.
     - ``tests/test_estimator.py`` bound cases; the Q = 0 case is not a
       test.
   * - R4
     - g is floored, so in a holdover from the averager a word one FW unit
       above f gives g = -1 in every update: ``|p| >>> 16`` rises by one per
       update and the alarm rises at update 1,001 with PLIM = 1,000, while
       the true error is 0.015 units.
     - minor
     - Open. Round g (add 2^15 before the shift) or split the 48-bit
       difference as the covariance terms are.
     - Not covered.
   * - R5
     - A2 = A^2 / 2^16 fits its signed 24-bit field only for ``|A|`` up to
       741,455; A = 2^20 stores A2 = 0.
     - minor
     - doc/interface.rst gives the range of A for which A2 holds A^2 / 2^16,
       and the PLIM values that can never be exceeded.
     - Documentation only.
   * - R6
     - model/slot_table.csv names the tracking update's sources on its write
       rows and lists X alone as the operand of P11p, although a held block
       keeps the stored P11.
     - minor
     - Open in the table; the RTL and model hold the stored P11 (bench run
       ``test=saturation``, channels 5 and 6).
     - Bench run ``test=saturation``.


5 Review of the release 1.2 estimator
=====================================

Cases were worked through sections 5.1 and 5.3 to 5.6 and 6 of the
specification and the gains words of the interface, and run on the reference
model and its floating-point reference. The following were found sound. The
fine word and the two-word add of f carry and saturate correctly for negative
f and d. d's LSB is 1.07 x 10^-19 per second at eight channels (the smallest
drift is 1,078 LSB, 673 at four channels) and its range +-1.5 x 10^-5 per
second. The step's sums match the discretisation in stored units, and Q1 and
Q2 convert per second as the interface states. The time-error lines match
their covariance units, and a 1 Hz reference gives at most 7, 4 and 4 steps
between edges at four, eight and ten channels. Edges 2, 4 and 10 s apart, with
a first edge before the first step, bring d within 1% of a 10^-10 per second
drift by the tenth edge (``test_slow_edges_learn_drift``). After a holdover of
four hours with Q2 of 0, 2^20 and 2^32 - 1, f is within 3 x 10^-11 of the
reference from the first edge back, and d within 0.5 to 1.5 times the drift
from the fifth, also where the block is held in the holdover (Q2 = 2^32 - 1,
``test_return_after_four_hour_holdover``). The slot table's longest chain is
59 cycles (P11 through the step, S, three Newton-Raphson steps, K1 and both
words of f), with 36 products (20 and 16), one access per macro in each cycle
and 11 estimator words within the channel's 16.

The tests named are in tests/test_review_1v2.py. The findings are given in
the following table, and each test named there is a strict expected failure
unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first step after INIT, in update 128, sets P12 = 2 P22 = 2^41 and
       P11 = 2^41, so a first edge after it gets K2 of 2^-16 per update and
       takes the reference's offset as drift. A 1 Hz reference at
       +4.6 ppm with a first edge 1,000 updates after the build-out (eight
       channels, the 1 Hz case's R and Q) gives d = 9.1 x 10^-6 per second
       after that edge, f is 2.9 x 10^-7 off at the third edge and
       7.1 x 10^-8 off at the 31st, where the 1 Hz case asks for
       2 x 10^-11. A first edge 1.5 s after the build-out still leaves f
       9.2 x 10^-10 off at the 31st edge. The bench runs and the 1 Hz cases
       have their first edge before update 128, but a channel enabled on a
       running 1 Hz reference finds it there in 999 cases of 1,000. The
       floating-point reference does the same.
     - serious
     - Fixed. INIT writes the step count as 2^15 - 128 with bit 15 set,
       and the count does not advance while bit 15 is set and the update is
       not a tracking update. The first tracking update advances it and
       clears the bit, so the first correction finds P12 = 0 and leaves d
       at 0, and the first step comes 127 updates later. The floating-point
       reference does the same.
     - ``test_first_edge_after_a_step_converges`` (passes)
   * - S2
     - With FW noise, d never resolves the smallest drift. A 1 Hz reference
       with the smallest drift, FW noise of 10^-12, R matched and
       Q1 = Q2 = 0 is tracked for 20,000 edges. The floating-point d ends
       within 0.5% of the drift, while P22 stops at 9 LSB and the fixed-point
       d swings by up to 7.3 x 10^-14 per second (630 times the drift) over
       the last 2,000 edges. B(d) of 2^37 LSB is 1.5 x 10^-8 per second,
       above the largest drift, so the bound holds throughout.
     - serious
     - Fixed in release 1.4. P11 and P12 gain 24-bit fine words, P22 a
       48-bit fine word and d a 24-bit fine word, K2 is 48 bits in steps of
       2^-61 per update (plan section 5.4). Over the last 2,000 edges the
       fixed-point d is within 2.3 x 10^-18 per second of the drift (2% of
       it), and the floating-point d ends 0.5% below it. Release 1.2 stays
       a strict expected failure. Section 7 (R2) gives the limit of this
       fix beyond 20,000 edges without drift noise.
     - ``test_smallest_drift_resolved_with_fw_noise`` on release 1.4
       (tests/test_estimator_1v4.py), the bench run ``slow_drift_noise``
   * - S3
     - An averager word within half a fw16 unit of f gives g = 0, so p does
       not move. Locked at +4.6 ppm with Q0 = Q1 = Q2 = 0, then held over
       from an averager word 2^15 - 1 FW units above f (1.16 x 10^-10, about
       10 us a day), ``|p| >>> 16`` stays 0 and the alarm stays low at
       PLIM = 1,000, where the reference's alarm rises in HOLD update 1,996.
       The allowance of p in the bound (``|A|`` per update since the last
       edge) is twice this dead band.
     - moderate
     - Fixed. With D = sat(f - u, 48), DH = D[47:24] and DL = D[23:1],
       ``p' = sat(p + ((A * DH) << 8) + ((A * DL) >>> 15), 48)``, each
       product floored and the sum saturated once. The two products issue
       together in slot cycle 15 and replace A * g and the rounding of g
       (37 products). The allowance of p stays ``|A|`` per update, because
       f's own difference from the reference, which p integrates, reached
       0.46 ``|A|`` per update with Q1 = Q2 = 0.
     - ``test_averager_half_unit_above_f_raises_alarm`` (passes), and
       ``test_averager_one_unit_above_f_raises_no_alarm``
   * - S4
     - Every A product of the time-error terms is floored, so with P11 and
       P12 below 2^16 and A = 2^16 all of them are 0. Locked for 300 updates
       with Q0 = Q1 = Q2 = 0 (P11 = 6,055, P12 = 12,067) and held over from
       the estimator, P00, P01 and P02 stay 0, and the bound fails for P00 in
       HOLD update 1,674 (0 against 4.0), for P01 in 17,564 and for P02 in
       22,272. The bound thus covers these words for about 1,600 updates
       (13 ms), and not the alarm's P00 over a holdover of many steps.
     - minor
     - Fixed in the bound, the arithmetic is unchanged. P00, P01 and P02
       are allowed 1/4 LSB for each update since the last edge, within
       2^15 updates (measured up to 0.076 LSB per update beyond B), and
       the plan states that the alarm's standard deviation is bounded for
       a holdover within one step only.
     - ``test_time_error_covariance_follows_reference_in_holdover``
       (passes with the allowance), and
       ``test_time_error_terms_hold_their_bound_within_a_step``, which also
       shows P00 beyond B without it
   * - S5
     - The product p_pred, issued in cycle 18, is summed in cycle 20, where
       acc0 forms S and acc1 forms P12p, so three sums fall on two
       accumulators. model.check_slots does not count the sums of product
       rows and passes the table. A*P12H, issued in cycle 10, is summed only
       by P01p in cycle 17, and no row names the register that holds it.
     - moderate
     - Fixed. p_pred is issued in cycle 15 and lands alone in cycle 17.
       A*P12H is issued in cycle 16 as the product of P01p and summed with
       Z01 when it lands in cycle 18, beside P11p. F_HI is formed in cycle
       60 from the two running sums that hold f' plus the high part of
       K1*vH and F_LO with its carry. The table now gives every
       accumulation's addends (at most three), each accumulator's running
       sum and the register that holds each partial result, as the RTL
       forms them. model.check_slots counts them and fails a partial
       product that is neither summed on arrival nor held in a named
       register. The old table fails on all three faults.
     - ``test_slot_table_sums_fit_two_accumulators`` (passes),
       ``test_slot_table_sums_fit_with_time_error_issued_earlier`` and
       ``test_crowded_slot_table_fails`` with the old table
   * - S6
     - Q2 = 1 is a drift variance of 7.9 x 10^-28 per second cubed at eight
       channels, which lets the drift wander by 8.2 x 10^-12 per second in a
       day, 7 x 10^4 times the aging. The 1 Hz case's drift noise of
       10^-30 rounds to Q2 = 0, so that case runs without drift noise.
     - minor
     - Fixed in release 1.4. Q2 is in steps of 2^-42 FW units squared per
       update squared, so 10^-30 per second cubed maps to Q2 = 5 at eight
       channels, and the largest Q2 is 8.2 x 10^-22 (interface section
       4.1).
     - ``test_q2_holds_the_drift_noise_of_the_one_hertz_case`` on release
       1.4 (tests/test_estimator_1v4.py)
   * - S7
     - A and A2 are separate narrow words, so an update between their
       writes uses the new A with the old A2. A written in HOLD changes the
       scale of the later terms of p but not of the stored p, so the alarm
       compares a sum of two scales with PLIM.
     - minor
     - Fixed in release 1.4. A2 is formed in the slot from one read of A
       (an A x A product in cycle 6), and the A2 gains word has no effect.
       The interface still asks that A and PLIM change only while the
       channel is disabled or tracking, since p keeps the terms summed with
       the old A.
     - The bench run ``gains_pair`` (A written around the channel's own
       slot in LOCK and in HOLD, A2 written with values that do not match
       A), and the S7 case of tests/test_estimator_1v4.py
   * - S8
     - Section 5.4 gives the largest P22 as 2^40 "(section 5.6)", but the
       INIT values are in 5.4, and the condition
       ``n^2 2^30 P22 < 2^47`` holds for 11 steps only with P22 in FW units
       squared per update squared (2^10), not in the stored word (2^40)
       named beside it. The interface says ``|p| >>> 16`` stays below 2^31,
       but p = -2^47 gives 2^31.
     - minor
     - Fixed in the text. The plan gives the growth of P11 and the
       condition in stored units (``n^2 P22 < 2^47``) and the INIT value
       of P22 in section 5.4, and the interface gives 2^31 as the largest
       ``|p| >>> 16``.
     - Not covered (documentation).

The RTL, the INIT slot program (its 64 history writes are not in the slot
table), enable, disable and reset in mid-update, and an FWLIM clamp in HOLD
were judged from the text only. A gains write of Q or R in HOLD takes effect
at the next step or correction and was found sound.

6 Review of the release 1.3 power plan
======================================

The power plan of release 1.3 (plan sections 11, 11.1 and 14.1 to 14.3) was
reviewed against runs 038 and 040 to 042, the RTL, the clock-tree settings,
the stimulus of the bench run ``workload`` and the kit's Liberty views, by a
reviewer who had not written it. The figures in the failing cases are the
reviewer's own calculations from the typical Liberty at 133 MHz and the
flow's clock wire model, made before the release sign-off existed. The
following were found sound. The classes of plan section 14.1 sum to
57.83 mW, and the trees by clock and by level sum to the tree's 30.1 mW.
The register counts of section 14.2 sum to 8,220 in both releases and agree
with section 11.1. The cell energies and capacitances that the plan quotes
match the Liberty. Every one of the 30 gates written in the RTL is the kit's
scan-enabled gate with its test enable on ``scan_en``, and its enable holds
the reset that passes the synchronizer's test bypass, so the reset acts at
once in test mode and every gate is transparent in shift. The gate's latch
is closed while the clock is high, so a reset that changes in test mode
cannot cut a clock pulse. The monitor, sequencer, synthesizer port and
datapath banks load in under 13% of cycles, far below the duty at which a
gate costs more than it saves (about 85% for an eight-flop bank on its own
leaf, about 60% for four flops).

The findings and their fixes are given in the following table. The release
1.3 figures are those of its sign-off, run 045, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each reference unit's written gate opens on ``!sample_enable ||
       load_pending``, so while input n is disabled its 64 timestamp and
       count flops are cleared in every cycle with the gate open. The
       workload enables inputs 0 to 8 at cycle 9,274 and never enables 9 to
       15, so the 16 gates are open in 57% of their cycles. Each bank has
       more than eight flops and stands on a tree of size-16 cells, so an
       open bank costs about 0.14 mW more than the same flops without a
       gate on size-4 leaves. The 16 gates save 0.5 to 0.7 mW on the
       workload, where gates that close once their bank is cleared would
       save about 4.4 mW.
     - serious
     - Measured on release 1.3: the 16 reference output gates pass 57.4%
       of the cycles of sys_clk (18.8% to 100% by input), and a flop
       behind them draws 3.33 uW against 0.29 uW behind the other gates
       and 4.90 uW without a gate. Fixed in release 1.4 (commit 488b423):
       a disabled unit's gate opens only while its outputs are not zero,
       so each bank is cleared once. The gates pass 3.5% of the cycles
       of the workload in RTL simulation (0.0% to 12.0% by input), and the
       RTL is proved equal to release 1.3. About 3.2 mW saved at the flops,
       an estimate (plan section 14.5).
     - ``make measure-gates`` (``scripts/gate_duty.py``), run 045; ``make
       measure-reference-gates`` (``scripts/reference_gate_duty.py``,
       ``tests/test_reference_gate_duty.py``) and ``make rtl-equivalence
       RTL_GOLDEN=7f8f3ea``, run 047
   * - P2
     - Plan section 14.3 gives no figure for the gating of the 1,649 flops
       behind the 30 written gates, and the release sign-off cannot isolate
       it, since no 1.3 layout without these gates exists. From the RTL's
       load conditions, the workload and the Liberty, the measure should save
       about 3.2 to 3.4 mW. About half of release 1.2's register row
       (22.79 mW) is data-pin power that gating does not remove.
     - moderate
     - Plan section 14.4 takes the figure from the flops' own power in the
       release sign-off: a sys_clk flop without a gate draws 4.90 uW
       and the 1,649 flops behind the new gates 3.55 mW in all,
       against about 8.08 mW for as many flops without a gate, a
       saving of about 4.5 mW at their clock pins (an estimate, since
       a flop's power also follows its data).
     - ``make measure-gates``, run 045
   * - P3
     - The plan brings the workload to about 41 mW from estimates at the
       clock-tree stage. For the one change that was also signed off, the
       placement that follows the pins, the estimate read 50.66 mW and
       sign-off 52.76 mW (run 037), so 41 mW stands nearer 43 mW, and no
       run shows the margins held with these measures: trial 7 of run 041
       read hold at fast +0.114 ns and run 042 stopped at -0.045 ns of
       setup at slow.
     - moderate
     - Sign-off read 37.08 mW on the workload, with setup at slow
       +0.124 ns and hold at fast +0.126 ns.
     - Sign-off's power and slack, run 045
   * - P4
     - The tree rows of plan section 14.3 describe trees that the flow no
       longer builds. The 9.6 mW was measured on the 1.2 netlist, where the
       1,649 flops of the bypass class hung ungated on size-4 leaves. In
       1.3 they stand behind the written gates on trees of size-16 cells,
       about 210 leaves that each draw 16.9 uW more than size 4 while their
       gate is open. The routed estimates rose from 32.8 to 35.4 mW when the
       leaf cells were sized by bank span and the wide banks went back to
       size 16 (run 041), and no figure exists for the tree as built.
     - moderate
     - Plan section 14.4 gives the sys_clk tree as built, by level and by
       cell: 1,932 cells and 14.50 mW, of which 866 cells of
       size 16 draw 4.74 mW.
     - ``make measure-power``, run 045
   * - P5
     - The requirement holds sys_clk insertion at slow to 2.5 ns and clock
       slew at registers to 60 ps at typical, but the schedule check failed
       insertion only above 2.7 ns, and sign-off's clock slew check allows
       150 ps. Trials 2 and 4 of run 041 (2.542 and 2.521 ns) and trial 7
       (61.6 ps) passed every check of the project and missed the
       requirement.
     - serious
     - The schedule check takes the release's insertion limit, 2.5 ns in
       ``make signoff`` (commit 39e92ad), and was seen to fail on run 043's
       layout with a limit of 2.4 ns. Run 045 reads 2.504 ns and misses it
       by 4 ps, listed in ``signoff/pending``. The clock slew at registers
       is read from sign-off's figure: 66.2 ps at typical in run 044 and
       56.8 ps in run 045. No project check holds it at 60 ps.
     - ``make measure-schedule``, sign-off's clock slew figure, run 045
   * - P6
     - A compact bank's single leaf cell is placed by the flow, outside the
       tree builder, so neither of its nets has a slew target. At the 80 um
       edge of its rule, a size-4 cell with eight scan flops and about
       112 um of wire gives 57 to 60 ps at typical, depending on the gate's
       output ramp, and 87 ps at slow.
     - moderate
     - The case occurred at a root-tree leaf rather than a compact bank:
       run 044 read 66.2 ps at typical on a size-4 leaf at the far end of
       the synthesizer port's strip. The ECO rounds now size up a tree cell
       that drives a register clock pin slower than 90 ps at slow (commit
       7f8f3ea), and run 045 reads 56.8 ps at typical.
     - Sign-off's clock slew figure, run 045
   * - P7
     - History 1's clock pin read 202 ps of slew in run 041, against 125 ps
       in release 1.2, and no limit covers a macro's clock slew. By the
       macro's Liberty that adds 71 ps to the hold of its address and 21 ps
       to that of its data and masks, which eats into the 0.85 ns early
       offset chosen to keep delay cells off the SRAM inputs.
     - moderate
     - Sign-off times the SRAM pins' setup and hold at every corner with
       their clock slew and passes them. Hold cells on the SRAM inputs:
       142 on write data and 1 on addresses. No limit on
       an SRAM's clock slew was added.
     - Sign-off's slack, ``make measure-utilization``, run 045
   * - P8
     - Taking the scan input hold check out of func cut the hold cells
       from 1,568 to 933 in trial 7 of run 041, but shift hold at fast fell
       from release 1.2's +0.129 ns to +0.086 ns, 43 ps of margin given
       away for under 0.02 mW.
     - moderate
     - Kept as a named trade: shift hold at fast reads +0.082 ns
       against 1.2's +0.129 ns, above its 0.05 ns repair margin, and the
       hold cells on scan inputs are 201 against 760 in release 1.2.
       The reason is the hold-cell share, not power.
     - Sign-off's scan_shift hold, run 045
   * - P9
     - Plan section 11.1 gives one reason, an equivalence proof not yet
       made, for 1,478 ungated flops. Run 040 found more: with written
       gates on these banks, the equivalence check found the designs to
       differ at ``s_axi_rdata[11]`` in frame 18 (exit 1) and no relation
       for the reference domains' registers (exit 2), and the cause was not
       traced. A further 27 flops (the sequencer's frame counters and the
       monitor's memory address) were left ungated by choice. About 2.8 mW
       of clock power is at stake.
     - moderate
     - Partly fixed in release 1.4. The read captures, the gains read data
       and the staged words (152 flops, commit f3d912d) and each reference
       domain's ratio and held code and count (608 flops, commit d680f1b)
       stand behind written gates proved equal to release 1.3. The
       difference of run 040 comes from the clear that a gate on a cleared
       bank holds in its enable. The gate passes the edge at which the
       clear ends, where the gated register loaded and release 1.3's held,
       and the proof's model lets that edge count after the clear. The
       design releases the clear away from a counting edge, so this is an
       artefact of the proof, and keeping each load condition inside the
       gated block removes it. With that form the reference domains prove
       equal, but for the cfg_clk register file and the AXI slave (677
       flops) no relation is found (exit 2), so they stay ungated. Listed in
       ``signoff/pending`` (``clock_gating_unproved_banks``).
     - ``make rtl-equivalence RTL_GOLDEN=7f8f3ea`` and the trials in
       ``runs/047/``, run 047
   * - P10
     - The requirement gives release 1.2's clock share as 31.0 mW, the tree,
       test clock muxes and gates of the class table, while the plan quotes
       30.1 mW for the tree alone and does not say which rows section 14.4
       will count.
     - minor
     - Plan section 14.4 defines the clock's share as the tree, the test
       clock muxes and the gates: 30.97 mW in release 1.2 and 16.56 mW
       in 1.3. The register clock pins are given apart.
     - ``make measure-power``, run 045


7 Review of the release 1.4 estimator
=====================================

The release 1.4 changes to the estimator (sections 5.1, 5.4, 5.6, 6.1 and
6.2 of the specification and section 4 of the interface document) were
reviewed independently of their writing, against the requirements as
sections 1 and 2 of the specification restate them and against release 1.2
as section 5 of this review left it. Cases were worked by hand and run on the
reference model, its floating-point reference, the slot table and
``python3 -m model.check_slots``. Edges are counted from 0, as the tests
count them.

The following were found sound. The step's sums match the discretisation in
the stored units with Q2 in 2^-42 FW units squared per update squared, and
Q2 converts per second as the interface states (Q2 = 1 is 1.9 x 10^-31 and
2^32 - 1 is 8.2 x 10^-22 per second cubed at eight channels). The shifts of
K2, d, P22 and both forms of the P11 and P12 rows match their units, and K2H
has release 1.2's scale. P12 never falls below 0, so ``P12' / S`` stays
below 1.5 / tau and K2 within its 48 bits. Each addend can be split at the
fine word by flooring, so that every fine part is at least 0 and no carry is
negative, and the saturations take a word and its fine word as one value. A reference at
-4.6 ppm with minus the smallest drift (the noisy case mirrored) holds the
bound of d and its settled term, and d ends within 2% of the drift. A2
saturates from ``|A|`` of 741,456, and the A2 word has no effect. The gains
are read in slot cycles 0 to 15 and written over AXI in cycles 16 to 95 only,
so no word changes within an update, and a Q1 or Q2 written within a step acts
at the step. The 13 estimator words fit the channel's 16 (160 of 256 words at
ten channels), and INIT writes every fine word as 0. The largest Q2 of
release 1.4 is 2^12 below that of 1.2, but a 1 Hz reference whose drift steps
from 0 to 10^-8 per second is followed from the fifth edge after the step
within 2.5 x 10^-11 in f and 0.5% in d. With Q1 = Q2 = 2^32 - 1 the block is
held in the 180th step of a holdover and stays positive semi-definite.

The figures of section 5.4 that the named tests give were run again and
match: 6.4 x 10^-12 and 0.35% for the 1 Hz reference, 1.271 x 10^-16 and
1.416 x 10^-16 for the smallest drift with 2.3 x 10^-14 after its holdover,
5.2 x 10^-12 for the largest, 1.143 x 10^-16, 1.152 x 10^-16 and
2.3 x 10^-18 (2.0%) for the noisy case with settled excesses of 22 and 9.1
LSB, its final P11, P12, P22 and K2 (2^-43), the bound table's excesses of
the 1 Hz, drift and noisy cases, and the short P22 fine word reported in the
noisy case's edge 1,225. The floating-point K2 falls below release 1.2's step
of 2^-37 from edge 2,517 of that case.

The tests named are in tests/test_review_1v4.py unless another file is
given. The findings and their fixes are given in the following table. A test
named in the Fix or Covered by column passes unless the table calls it a
strict expected failure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The slot table and section 6.2 are those of release 1.2, and
       ``python3 -m model.check_slots`` passes them. The table reads A2 from
       gains word 9 in cycle 3 and issues A2*P11H in cycle 8. Formed from A,
       A2 cannot be ready then: A, read in cycle 2, is usable from cycle 6,
       A x A lands in cycle 8 and its saturated sum is usable from cycle 10.
       The table reads and writes 11 estimator words where section 6.1 and
       the model's engine hold 13 (the engine writes the new words in rows
       83 and 84, which the table lacks), and it issues 37 products where
       the 1.4 equations need 48 (A x A, N2H*Y and N2L*Y, four for d, six
       for P22, three and four for the rows of P11 and P12). The 96-cycle
       slot, the dependent step of eight cycles and the two multipliers are
       therefore not shown to hold for release 1.4, and the figures of
       section 6.2 (37 products, 52 accumulations, 11 reads, a chain of 59
       cycles) are those of 1.2.
     - serious
     - The release 1.4 slot table, model/slot_table_1v4.csv, forms A2 from A
       (A x A on mult0 in cycle 6, A2 on acc1 in cycle 8, A2*P11H on mult1 in
       cycle 10), reads and writes the 13 estimator words and issues the 48
       products. ``python3 -m model.check_slots model/slot_table_1v4.csv``
       passes it with 80 accumulations and a chain of 67 cycles, and section
       6.2 of the specification describes it with these figures. The three
       tests check the 1.4 table and pass, and stay strict expected failures
       on the 1.2 table.
     - ``test_slot_table_forms_a2_from_a``,
       ``test_slot_table_moves_every_1v4_estimator_word`` and
       ``test_slot_table_issues_every_1v4_product``, each on both tables
   * - R2
     - The covariance stops falling when the noisy case runs past its
       20,000 edges. With K1 near 1.3 x 10^-4 (about 1,100 in Q0.23) the products
       of the P12 row floor to 0 once K1 P12 is below one fine12 LSB, so P12
       keeps 5,931 fine12 LSB (3.5 x 10^-4 LSB) from edge 20,448 on, where
       the reference falls to 1.5 x 10^-4 by edge 40,000. The steps keep
       adding this P12 to P11, which stays near 10.5 LSB (the reference's
       is 1.06 at edge 300,000). Every correction still takes K2 P12' from
       P22, so the block is indefinite (``P12^2 > 4 P11 P22``) from edge
       113,059 and P22 is 0 from edge 120,640. K1 and K2 are then fixed, and
       over edges 270,000 to 300,000 d strays up to 1.2 x 10^-18 per second
       from the drift against 3.6 x 10^-20 for the reference. That is 1% of
       the smallest drift and inside the settled term of d (largest excess
       13 LSB). At the case's own 20,000th edge P22 is already 5.2 times the
       reference's (3.9 x 10^-8 against 7.6 x 10^-9), inside B(P22). Section
       5.4 states that the covariance and the drift gain keep falling however
       small they get and that the block stays positive semi-definite.
     - moderate
     - Open in release 1.4. The fix needs a 48-bit P12 fine word (a 14th
       estimator word), more products and an RTL change that the release does
       not carry. Section 5.4 states the effect: d's error held at about 1% of
       the smallest drift from edge 20,448, the block indefinite from edge
       113,059 and P22 = 0 from edge 120,640, some 33 hours of continuous 1 Hz
       tracking at eight channels without drift noise. With Q2 = 1 or Q2 = 5
       (a drift noise of 10^-30 per second cubed) the case ends within 1% of
       the reference after 121,000 edges, with P22 above 0 and the block
       positive semi-definite, and the interface document, section 4.1, asks
       for Q2 of at least 1 in long tracking. Proposed fix: a P12 fine word of
       48 bits with the row's products taken on it, and a correction of P22
       that keeps ``P12^2 <= 4 P11 P22``.
     - ``test_noisy_case_covariance_keeps_falling`` and
       ``test_noisy_case_block_stays_positive_semidefinite`` at Q2 = 0 (strict
       expected failures), the latter at Q2 = 1 and 5 (pass)
   * - R3
     - The 1 Hz cases never compare p and P00 to P02 between edges, because
       their prediction-only updates run f, d and the step alone. Run in
       full after the 30th edge of the 1 Hz case, P01 leaves B plus 1/4 LSB
       per update in the 183rd prediction-only update at four channels, the
       3,070th at eight and the 6,920th at ten, and P02 in the 3,658th at
       eight channels and the 2,386th at ten. With A = 2^16, ``(A * P11L) >>> 31`` floors away some
       0.45 LSB of P01 in every update, and with P12 below 2^16 (25,496 at
       eight channels) both products of P02' are 0, so P02 stays 0 while the
       reference's grows by ``P12 / 2^16``, 0.39 LSB per update. By update
       32,768 P01 is 1.0 x 10^4 and P02 4.7 x 10^3 LSB beyond the allowance
       at eight channels. The allowance of 1/4 LSB per update was measured
       in release 1.2 with an edge in every update, and release 1.4 lowered
       B(P01) from 2^11 to 2^3 on the same cases.
     - moderate
     - Section 5.4 allows 4, 5 and 2 LSB per update for P00, P01 and P02, one
       for each floored product and each product left out, within 2^15 updates
       of an edge. The 1 Hz cases run in full for 2^15 prediction-only updates
       after their 30th edge stay within it (P01 and P02 at most 0.71 and 0.47
       LSB per update), and a P01 without ``A * P11L``
       (tests/cases/estimator_1v4_p01_without_p11_low.py) breaks it.
     - ``test_time_error_terms_between_one_hertz_edges`` at four, eight and
       ten channels (pass), ``test_time_error_check_fails_without_a_product``
   * - R4
     - Section 5.4 gives the bound after every update, but the 1 Hz, drift
       and noisy cases compare the covariance at the edges only. Compared
       after each step between edges, P12 of the 1 Hz case at four channels
       is 4.12 x 10^6 against 2.91 x 10^6 one step after the second edge,
       and the excess of P11 reaches 2.2 x 10^7 LSB, ten times B(P11). In
       the noisy case P11 is 2.56 x 10^6 against 2.87 x 10^5 three steps
       after the second edge. P22 after that edge is 2.6 x 10^5 against
       9.9 x 10^3, from the cancellation that section 5.4 names, and the
       steps carry it into P11 with n^2 and into P12 with 2n.
     - minor
     - Section 5.4 allows ``n B(P12) + n^2 B(P22)`` for P11 and ``2n B(P22)``
       for P12 after n steps since the last edge, and the 1 Hz, drift,
       largest-Q2 and noisy cases are compared after every step between their
       edges. A step that adds P22 to P12 once
       (tests/cases/estimator_1v4_step_single_p22.py) breaks the bound after
       the first edge.
     - ``test_covariance_between_one_hertz_edges`` (pass),
       ``test_covariance_check_fails_on_step_with_single_p22``, and the cases
       of tests/test_estimator_1v4.py with 1 Hz edges
   * - R5
     - The fast case holds its bound at its one setting only (eight
       channels, 10^-9 per second, R matched to noise of 10^-12). Compared
       in every 64th update as there, f passes B(f) by 3.8 x 10^3 FW units
       in update 32,896, the first after the second step, at ten channels.
       With the largest drift and noise of 10^-11 at eight channels, f
       passes it by 9.3 x 10^4 and d passes B(d) by 1.5 x 10^10 LSB, and
       with R = 2^32 - 1 P12 passes B(P12) by 1.4 x 10^6. The P22 left by
       the first step (7.4 times the reference's before the second step
       with the largest drift) raises K1 at the second step. The fixed-point
       f is then nearer the true frequency than the reference's, so the
       bound fails, not the estimate.
     - minor
     - The fast case runs at four, eight and ten channels, at the smallest and
       the largest drift, and with R matched and R = 2^32 - 1, beside the
       specification's setting. Its bound B_fast is B with f, d and P12 raised
       to 2^19, 2^36 and 2^22, at least twice the largest excesses
       (2.2 x 10^5, 3.1 x 10^10 and 1.4 x 10^6), and section 5.4 gives its
       table.
     - ``test_fast_reference_follows_float_reference_1v4`` (13 settings) in
       tests/test_estimator_1v4.py and
       ``test_fast_reference_beyond_plan_setting`` (the three settings above,
       pass)
   * - R6
     - S is formed from P11 without its fine word. With R = 1 (FW noise of
       one FW unit, 3.6 x 10^-15) and an edge in every update, a P11 below
       one LSB gives S = 1, so K1 equals P11 and the K x R row writes P11
       back unchanged. After 3,000 updates P11 is 0.9993 LSB against the
       reference's 3.5 x 10^-4, and f is 2.1 FW units from the true
       frequency where the reference's f is 0.03 from it. Neither B(f) nor
       B(P11) reports it. With R = 2 P11 follows the reference within 5%.
     - minor
     - The interface document, section 4.1, requires R of at least 64 in
       release 1.4. Run to the end of a step, the case leaves P11 at 1.19
       times the reference's at R = 64, 2.0 times at R = 16, 5.7 at R = 2 and
       32,450 at R = 1 (section 5.4). The case passes at R = 64, and R = 1 (S
       = 1, so P11 stays at one LSB) and R = 2 (P11 stops near
       ``sqrt(R) 2^-12`` within the step) stay strict expected failures below
       the rule.
     - ``test_fast_reference_with_smallest_r_averages`` at R = 64 (pass), and
       at R = 1 and 2 (strict expected failures)
   * - R7
     - The interface document, section 4.1, says that software tells the
       releases apart by the version field of CONFIG, but its register map
       gives version 1 alone, the model's bus returns 1 for every release,
       and the release 1.4 bench case ``registers`` expects 0x108 (version
       1, eight channels). Software that writes Q2 in the 1.2 unit to
       release 1.4 gets 1/4,096 of the drift noise it meant, and software
       for 1.4 on release 1.2 gets 4,096 times as much and leaves A2
       unwritten, which no reset clears.
     - moderate
     - CONFIG reads version 2 from release 1.4, and the interface document
       gives the version of every release (section 4.2). The bench run
       ``registers`` of release 1.4 reads it twice.
     - ``test_register_map_gives_release_1v4_version`` and
       ``test_release_1v4_bench_reads_version_2``
   * - R8
     - Section 5.4 says that the Q2 / 3 term is at most two fine11 LSB below
       its value. ``(Q2H * 5592405) << 12`` is short by Q2H x 1,365, and
       Q2[0] is dropped, so the term is 1,365 fine11 LSB short at Q2 = 1 and
       350,891 at Q2 = 2^32 - 1 (0.021 P11 LSB). The 1.2 text made the same
       claim for a shortfall of up to 86 P11 LSB. Section 5.4 also gives the
       block hold in the 180th step of release 1.4 and the 44th of 1.2, but
       the same procedure (Q1 = Q2 = 2^32 - 1, 300 tracking updates, then
       steps of 2^15 updates in HOLD) holds the block in the 180th and 45th
       holdover steps.
     - minor
     - Section 5.4 gives the shortfall as at most 350,891 fine11 LSB (0.021
       P11 LSB) at Q2 = 2^32 - 1, and the hold in the 180th holdover step of
       release 1.4 and the 45th of 1.2, both after 300 tracking updates. The
       tests check these figures and pass. A Q2 / 3 without its low product
       (tests/cases/estimator_1v4_third_without_low_half.py) and a step
       without Q2 (tests/cases/estimator_1v4_step_without_q2.py) fail them.
     - ``test_q2_third_short_by_at_most_0_021_p11_lsb``,
       ``test_block_hold_steps_as_the_plan_counts_them``,
       ``test_q2_third_check_fails_without_low_half`` and
       ``test_hold_step_count_fails_on_step_without_q2``
   * - R9
     - B(P11) = 2^21 and B(P12) = 2^20 LSB exceed the covariance that every
       case settles to (P11 near 10^6 in the 1 Hz cases, 15.8 in the noisy
       case, 2.4 at the end of a step of the fast case), and the largest Q2
       adds 2^18.4 LSB to P11 and 2^20 to P12 in a step. Two faults that a
       1.4 RTL could hold pass every case of the bound table: a step that
       leaves Q2 out of X11 and X12
       (tests/cases/estimator_1v4_step_without_q2_cross_terms.py), which
       with Q1 = 0 and Q2 = 2^32 - 1 leaves P22 8.7% above the reference
       after 150 edges at eight channels, and N1 formed from P11 without its
       fine word (tests/cases/estimator_1v4_n1_without_fine11.py), which
       makes K1 18% low at the end of the fast case's first step (211
       against 256).
     - moderate
     - Section 5.4 adds a settled term against the reference alone: P11, P12
       and P22 within 2^-6, 2^-5 and 2^-4 from the 100th edge of the 1 Hz,
       drift and largest-Q2 cases, and P11 and P12 from the 4,096th update to
       the second step of the fast cases, each at least twice the largest
       difference measured (7.4 x 10^-3, 1.5 x 10^-2 and 2.2 x 10^-2). The
       1 Hz case at eight channels with Q1 = 0 and Q2 = 2^32 - 1 joins the
       cases. The step without Q2's cross terms breaks the settled term in
       that case, and N1 without P11's fine word breaks it in the fast case at
       the specification's setting. B(d) falls from 2^33 to 2^27 and B(P02)
       from 2^9 to 2^3. The settled term leaves out the noisy case, whose
       covariance leaves the reference (R2).
     - ``test_plan_cases_report_bad_arithmetic`` with both bad inputs (pass),
       ``test_one_hertz_reference_at_largest_q2_1v4`` in
       tests/test_estimator_1v4.py

The cases found sound are ``test_negative_offset_and_drift_hold_the_bound``
and ``test_largest_q2_follows_a_drift_step``, which pass. Each fails on a bad
input in tests/cases, d's fine word read as signed
(``test_negative_case_fails_on_signed_fine_d``) and a step that ignores Q2
(``test_drift_step_fails_on_step_without_q2``).

No RTL or slot table of release 1.4 exists, so the schedule, the widths of
the fine words' sums in the accumulators and the INIT slot program were
judged from the text only. A fine22 word of 48 unsigned bits with its carry
needs a wider sum than a signed 48-bit accumulation, and the 1.3 RTL's
accumulators are 58 bits wide. The bench cases of tests/cases/release_1v4
were not simulated, and the holdover run of the bench and the long case were
run only as tests/test_estimator_1v4.py runs them.

8 Review of release 1.5
=======================

The release 1.5 changes were reviewed independently of their writing: the
divide ratio and the fine-code windows (sections 4.2 and 4.3 of the
specification), the sign convention, the prediction of the period and its
bounds (sections 5.1 and 5.3), the single sample of CHAN_CFG (section 5.2 and
section 5 of the interface document), the averager's restart (section 5.5),
the memory words and the slot table (sections 6.1 and 6.2), and the wide
pairs through each reset (section 7.2 and section 4.1 of the interface
document). Cases were worked by hand and on the reference model at release
1.5, the slot table was checked with ``python3 -m model.check_slots``, and the
RTL was read where the text and the model leave an outcome open. No RTL
simulation was run for this review.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A slow reference whose divided period lies near 2^46 fine units.
       Section 5.1 gives Pc as below 2^46, and section 5.3 states the bound of
       the prediction for PN up to 2^46, but ``PN / (1 + x)`` passes 2^46
       whenever PN is above ``2^46 (1 + x)``. PN = 2^46 - 2^30 with the word
       at -100 ppm gives Pc = 2^46 + 5,963,733,447, so CH = Pc[46:23] is
       0x8002C6. The multipliers are signed and the datapath feeds
       ``period[46:23]`` unchanged (operand MB_PERIOD_HIGH), so m x CH is
       taken as m x (-8,387,898). For m = 1 Ep is then 2^47 from the edge,
       and an edge exactly on time gives e = -2^23 in every tracking update.
       The model takes CH unsigned and predicts the edge right, so no bench
       run can show the fault, and ``test_edge_keeps_the_fraction_of_m_periods``
       runs PN = 2^46 - 1 only with a positive word. The interface document
       sets no limit on PN, and a 1 Hz reference at a ratio above 8,246 has a
       divided period above 2^46 fine units. PH = PN[46:23] fails in the same
       way for PN of 2^46 and above.
     - moderate
     - Fixed in the specification. PN must be below 2^46 - 2^37 (interface
       document, section 4.1, a divided period under 8,230 s, and section 5.1
       of the specification), which keeps Pc below 2^46 for every fw16, so
       CH and PH stay non-negative as the signed multipliers take them. The
       RTL is unchanged.
     - ``test_period_stays_below_2_46_up_to_the_limit_of_PN`` (Pc below 2^46
       and CH non-negative at the limit; PN = 2^46 - 2^30 at -100 ppm is its
       strict expected failure, with CH = -8,387,898). No bench run holds a
       period near the limit.
   * - V2
     - A channel disabled and enabled again between two samples of its
       CHAN_CFG, by writes of 0 and of the enable 100 cycles apart in the
       middle of one frame. Section 5.2 says that a channel enters INIT
       whenever its enable rises, and the sequencer latches every rise in
       ``init_request``, so the RTL's next slot starts INIT and the channel
       sends nothing for two updates. The model compares only the enables of
       two successive slot samples, finds 1 in both and sends a tracking
       word in each of those updates (channel 0 on in0 at 20 cycles, eight
       channels, the writes accepted in cycles 15,678 and 15,778 between the
       slot samples of cycles 15,378 and 16,402). The interface document,
       section 5, gives no outcome for a fall and a rise between two samples,
       and no bench run holds one, since repair_enable disables its channels
       a frame before it enables them. A pulse of ``cfg_rst_n`` followed by an
       enable within one frame meets the same difference.
     - moderate
     - Fixed in the model and the specification. The interface document,
       section 5, states that a fall and a rise of the enable between two
       samples start INIT at the next sample, as the RTL does, and the
       release 1.5 model starts INIT for an enable found cleared in any cycle
       between two samples that both find it set.
     - ``test_enable_cleared_between_samples_starts_init`` (strict expected
       failure on the 1.4 model), and repair_enable, whose channel 3 is
       disabled and enabled again within one frame. The model without the
       change expects two tracking words there, and the bench fails on them.
       The cfg_rst_n pulse and a rise that falls again before the sample are
       not in a run.
   * - V3
     - Section 5.3 gives the largest x' - x over all 2^24 values of fw16 as
       0.066 x 2^-32, at PN = 384 and the ends of the range. Computed exactly
       from ``corrected_period_1v5``, PN = 384 reaches 0.0677 x 2^-32 at fw16
       = 8,384,513, and the largest offset for PN from 384 to 520 is
       0.0688 x 2^-32 at PN = 392 and fw16 = 8,384,515. The peak lies where
       the x^4 term meets the largest floors, 4,092 codes short of the end of
       the range, where PN = 384 gives 0.0587. The figure 0.066 is that of
       PN = 1,310,720 and of PN near 2^46. The bound of 0.07 x 2^-32 holds,
       since the three terms sum to at most 0.0692, but the stated figure is
       wrong, and ``test_prediction_bound_is_reached_at_the_ends_of_fw16``
       checks only that PN = 384 passes 0.06.
     - moderate
     - Fixed. Section 5.3 gives 0.068 x 2^-32 at PN = 384 and
       0.069 x 2^-32 at PN = 392, the largest for PN from 384 to 520.
     - ``test_largest_offset_of_the_short_periods`` sweeps PN from 384 to
       520 near both ends of fw16 and finds 0.0688 x 2^-32 at PN = 392; a
       prediction without its x^3 term is its strict expected failure.
   * - V4
     - The merge of the prediction change left section 5.6 of the
       specification broken. The table of the four release 1.5 runs stands
       ahead of the paragraphs that introduce the release 1.5 cases, a line
       of equals signs follows the phase detector's paragraph, and the
       paragraph that introduces the runs ends in the header of an empty
       table, so docutils reports two malformed tables there. The phase
       detector's paragraph also describes the testbench of release 1.4: a
       FINE_SPLIT of 32 by default and code offsets of +-0.5 ns, where
       ``make bench-phase-detector`` runs FINE_SPLIT 9 and offsets of
       +-1.0 ns. Under release 1.5's meaning a FINE_SPLIT of 32 puts codes 0
       to 31 on the falling sampler, and with the code aligned to the sys_clk
       edge and a toggle delay of 1.6 ns codes 18 to 31 and 50 to 63 are then
       stamped a cycle off, so a run made as the text says fails.
     - minor
     - Fixed. The release 1.5 text stands in order ahead of its run table,
       the stray line is gone, and the paragraph gives FINE_SPLIT 9 and
       offsets of +-1.0 ns.
     - docutils reads the specification without an error.
   * - V5
     - Section 6.2 says that a staged wide write is applied to ``u_gains`` in
       window cycles 250 and 251 and that every other ``u_gains`` cycle of
       the window is free for AXI. The interface document, section 4.1, and
       the sequencer's grant (the low word in cycle 250 or 251, the high word
       in 251 or 252) move the pair to cycles 251 and 252 when an AXI access
       takes cycle 250, so cycle 252 is then not free. A testbench written
       from section 6.2 expects an AXI access in window cycle 252 to be
       granted after one in cycle 250.
     - minor
     - Fixed. Section 6.2 gives cycles 250 and 251, or 251 and 252 where an
       AXI access takes cycle 250.
     - repair_pairs (pairs completed in window cycles 246 to 252).

The other parts were worked through and found to hold. The margins of
section 4.3 were recomputed (toggle arrivals of 0.00 to 2.65, 1.05 to 6.40
and 4.80 to 9.10 ns, at least 1.05 ns from every sampler edge), and a cycle
model of the detector's sampler choice, taken from the RTL, stamps every code
right at toggle delays of 0 and 1.6 ns for every FINE_SPLIT from 0 to 18 with
the code aligned to the pin edge. A change between any two of those settings,
taking effect in any cycle from k - 1 to k + 5 of an edge in flight, neither
loses nor repeats that edge, and the RTL takes a value above 32 as 32. The
RTL's ratio register loads only while its input is disabled, so a write of
REF_RATIO just after an enable or just after a release of ``rst_n`` leaves
the divider at its old ratio until the next enable. For the
prediction, the splits of W and F, the three terms of ``x' - x`` (0.063,
0.004 and 0.003 x 2^-32), the settled bound of -0.07 to 1.004 x 2^-32 and the
window terms of the bound table (-0.20 to 1.14, -0.28 to 1.21 and -2.70 to
3.64) were recomputed, and X2 and B stay below 2^23 at fw16 = -2^23. E near
its wrap with a fraction, m up to 65,535, a build-out in mid-track (fine_E
cleared), INIT (both written as 0) and a prediction-only update (fine_E kept)
give the results that section 5.3 states. Every AVG_LOG from 0 to 7, changed
to every other value at every count of a running interval, leaves each sample
the mean of the 2^AVG_LOG words of its own interval, and the RTL's restart
compare matches the model's. ``python3 -m model.check_slots`` passes the
release 1.5 table with 54 products, 88 accumulations, 26 rows that keep the
running sum and a chain of 67 cycles, and the latencies of the tracking
update's chain sum to the 36 cycles of section 6.2. The wide pairs were traced
in the RTL through each row of the reset table of the interface document,
section 4.1, and through ``rst_n`` between the two words of a pair.
