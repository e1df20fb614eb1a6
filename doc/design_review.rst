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
reviewer who had not written it, and its findings are in section 6. The "Covered by" column names the bench run,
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
     - Two samples of the toggle half a cycle apart, chosen by the fine code;
       a min/max delay window on the toggle path narrower than a quarter
       cycle.
     - Bench run ``test=finecode``; the toggle window in the sign-off
       timing report (slack in func and scan_shift at every corner).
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
       above f gives g = -1 in every update: |p| >>> 16 rises by one per
       update and the alarm rises at update 1,001 with PLIM = 1,000, while
       the true error is 0.015 units.
     - minor
     - Open. Round g (add 2^15 before the shift) or split the 48-bit
       difference as the covariance terms are.
     - Not covered.
   * - R5
     - A2 = A^2 / 2^16 fits its signed 24-bit field only for |A| up to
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
     - Open. P12 and P22 need about 2^20 more range below their LSB (a
       shared exponent for the (f, d) block, or wider words), and B(d)
       should be stated against the smallest drift.
     - ``test_smallest_drift_resolved_with_fw_noise``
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
     - Open, with S2. A finer Q2 needs a finer P22.
     - ``test_q2_holds_the_drift_noise_of_the_one_hertz_case``
   * - S7
     - A and A2 are separate narrow words, so an update between their
       writes uses the new A with the old A2. A written in HOLD changes the
       scale of the later terms of p but not of the stored p, so the alarm
       compares a sum of two scales with PLIM.
     - minor
     - Interface section 4.1 states that A, A2 and PLIM are changed only
       while the channel is disabled or tracking. Forming A2 in the slot
       from A (a free product) is open.
     - Not covered.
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
