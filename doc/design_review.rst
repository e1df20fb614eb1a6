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
the 1.1 specification, and its findings are in section 4. The "Covered by" column names the bench run,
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

