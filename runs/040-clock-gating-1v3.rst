.. ============================================================================
.. 040-clock-gating-1v3.rst - clock gates for the banks that 1.2 leaves ungated
.. ============================================================================

Run 040: clock gates for the banks that release 1.2 leaves ungated
==================================================================

Release 1.3 is to recover clock power and change no function. Release 1.2
(commit 03f14b4) leaves 5,032 of its 8,220 flops without a clock gate. This
run counts them with a new script, finds by trial syntheses why synthesis
leaves each class ungated, and gates the largest class with clock gates
written in the RTL (commit 06a97e5): 4,837 flops behind 390 gates, against
3,188 behind 360. A proof of one RTL against another (``make
rtl-equivalence``) shows commit 06a97e5 equal to release 1.2 with the test
inputs at their functional values, and the release 1.2 bench passes
unchanged. Gates for the cfg_clk domain, the gains access and the reference
domains passed the bench too but were not proved equal, and are not
committed (section 5). Every build ran outside the repository, in
``/var/cache/troyes_dpll/cg13``, at 4 threads or fewer.

1 Counting
==========

``scripts/clock_gating.py NETLIST`` reads a flat netlist, synthesized or
placed, and follows each flop's clock pin back through buffers, inverters
and delay cells. A flop is gated when its clock passes a clock gate before
it reaches a root (test clock mux, port, the cfg_clk divider or a tie). The
script counts flops by unit (the first module instance of the name, with
generate numbers folded to ``[n]``) and gives each ungated flop one reason
class from the structure of its data cone. The classes are given in the
following table, in the order in which the script tries them.

==============  ================================================================
class           the ungated flop
==============  ================================================================
no enable       does not read its own Q: it loads every cycle
count           reads its own Q only through XOR or XNOR cells (counts, toggles)
reset bypass    reads a reset synchronizer's test bypass (a mux with test_mode
                at S and a reset port at A1): a synchronous reset through it
clear in logic  has an asynchronous clear driven by logic that reads test_mode
                or a reset port
other clock     reads a flop of another clock root
clock tied      has a constant clock (spare flops)
other           none of these
==============  ================================================================

The classes tell where a flop stands and what its enable reads. They are
read from the netlist, not from synthesis, so the count class also takes
the upper bits of counters whose carry is a logical enable, and the reset
bypass class takes counters with a reset. The script also reports the gates
per unit, the flops per gate, the clocks, and how many gates have SCE on
``scan_en``; ``--require-sce`` fails on any that do not, for placed
netlists, since synthesis leaves the inferred gates' SCE tied low.

The script fails, with exit 1, on each bad input that was tried:

.. code-block:: text

   FAIL clock_gating: no clock gate in the netlist                  (a netlist synthesized without gating)
   FAIL clock_gating: .../truncated.v: no complete module           (the 1.2 netlist cut at 200 kB)
   FAIL clock_gating: .../empty.v: no complete module               (an empty file)
   FAIL clock_gating: /nonexistent.v: No such file or directory
   FAIL clock_gating: 344 clock gates with SCE off scan_en, ...     (the 1.2 synthesized netlist with --require-sce)

2 Release 1.2
=============

``make synth BUILD_DIR=/var/cache/troyes_dpll/cg13/base THREADS=4`` on commit
4b9f205, whose ``rtl/`` and ``tools/synth.tcl`` are those of 03f14b4, gave
54,334 cells and 8,220 registers, as run 038. Synthesis reports 344
inferred gates on 2,732 bits, no gate for 5 bits in small sets and 64 bits
with a late or untimed enable. The 360 gates are the 344 inferred (325 of 8
flops, 18 of 7, 1 of 6) and the 16 of the RTL (8 of 9 and 8 of 48 flops).
Every gated flop is on sys_clk; no flop of cfg_clk (681) or of a reference
clock (912) is gated. The script's table is given in section 6.

3 Why each class is not gated
=============================

Trial syntheses ran ``tools/synth.tcl`` on copies of the RTL or the SDC in
``exp/``, and small designs in ``/tmp/cgt`` isolated the rules. The trials
are given in the following table.

====  =======================================================  ======  =========
run   change (for the trial only)                              gated   gates
====  =======================================================  ======  =========
base  none (release 1.2)                                       3,188   360
E1    synth.tcl: ``set_disable_timing -from A1 -to X`` on the  3,188   360
      bypass cells
E2    bypass written as ``test_mode ? rst_n_in : synced_n``    3,188   360
E3    bypass taken out (``rst_n = synced_n``)                  4,852   572
E4    synth.tcl: ``set_reset_inputs {rst_n cfg_rst_n}``        3,188   360
E5    SDC: no ``set_max_delay`` or false path from resets      3,188   360
E6    clock muxes' select tied to 0                            3,188   360
E7    SDC: input delay on test_mode                            3,188   360
E8a   bypass ``test_mode ? 0 : synced_n`` (no port reset)      3,188   360
E8b   bypass ``synced_n & rst_n_in`` (no test_mode)            3,188   360
E9    E5 and E7 together                                       3,188   360
E10   E8b with E5                                              3,188   360
E11   E2 with E9                                               3,188   360
sir   synth.tcl: ``set_clock_gating ... -shut_in_reset``       3,188   360
E13   E3, and test_mode taken out of every clear               4,852   572
====  =======================================================  ======  =========

**Reset through the test bypass (1,664 flops).** The banks of
``u_freq_monitor``, ``u_sequencer``, ``u_synth_port``, ``u_datapath`` and the
sys_clk side of ``g_ref[n].u_ref`` (timestamp and count, 64 bits each) have a
synchronous reset and an enable, so a gate's enable holds the reset. That
reset is ``sys_rst_n``, the output of the bypass's kit mux, which reads the
ports ``test_mode`` and ``rst_n``. Synthesis gates no enable that reads a
top-level port when the registers' clock comes through the test clock mux.
A small design gave that rule alone: a bank behind a ``clock_mux`` whose
reset passes ``reset_sync`` gets no gate with every input timed to sys_clk,
with or without case analysis, a clock on the mux's output, a disabled arc,
a defined ``scan_clk`` or ``-free_trees``, and gets one as soon as the bank
is clocked from the port or its reset is the synchronizer's flop. In the
small design an untimed ``test_mode`` (no input delay, only case analysis)
and the ``set_max_delay`` exception from ``rst_n`` each also keep the
multiplexer, but lifting both in the block (E9, E11) gated nothing more.
Only a reset that reads no port gates them (E3: 1,664 flops, 212 gates
more). No change of ``tools/synth.tcl`` gated more in any trial, so it is
unchanged.

**Clears built in logic (cfg_clk domain, 677 flops).** The register file
(568) and the AXI slave (109) clear asynchronously on ``cfg_rst_n_sync``,
a choice between the divider hold, the clear delay and the cfg_clk reset
synchronizer, which also reads ``test_mode``. Synthesis keeps the enable
multiplexer of a register behind a clear that is neither timed nor a reset,
and the AXI enables read the AXI input ports too. They stayed ungated in
every trial, E13 included, where no clear read ``test_mode`` or a port, so
the clear built in logic, not the bypass, keeps them out.

**Enables that read the cfg_clk domain (sys_clk side of ``u_registers``,
185 flops).** The gains access executor, its staging register and the
request outputs, and the read captures (``read_capture``,
``fw_high_capture``, 48 bits, enabled by ``first_half``) load on conditions
that read cfg_clk registers behind that clear (bus request, toggles,
``cfg_phase``). They stayed ungated in every trial.

**Reference domains (616 of the 912 flops on ref_clk).** Every reference
register clears asynchronously on the bypass output of its reset
synchronizer. The held fine code and count (22 bits a domain) load on
``divided_edge``, which compares the count with ``ratio_last``, a register
without reset, so the enable is unknown while the domain is held in reset;
synthesis keeps the multiplexer of an enable that is x in the asynchronous
reset of its registers. ``ratio_last`` (16 bits) loads while the reset is
low. The divide count and the toggle (class count, 296 with the reset
synchronizers) have no enable. They stayed ungated in E3 and E13, where the
clear was the synchronizer's flop alone.

**No enable, counts, small sets (1,748 flops)** and **counters and state
with a reset (142 flops).** Pipeline and multiplier stages, synchronizers,
state and the divider have no enable to gate. Synthesis names 5 bits in sets
under the bound of 4 (``u_datapath.avg_log``, ``step_due``, ``block_held``).
The time counter (35), counts of the frequency monitor (87), the sequencer
(18) and two flags have a synchronous reset and stayed ungated without the
bypass too.

The ungated flops of release 1.2 thus split as 1,748 with nothing to gate,
1,664 behind the bypass, 677 on cfg_clk, 185 on the sys_clk side of
``u_registers``, 616 in the reference domains and 142 counters and state
(5,032).

4 The RTL change
================

**First try, not adopted.** Trial E3 pointed at the reset that the sys_clk
units read. A change gave every sys_clk unit the reset synchronizer's own
output, without the bypass (a new ``sync_rst_n`` of ``reset_sync``), while
the bypass stayed for the clock and reset unit, the divider hold and the
asynchronous clears. It gated the 1,664 flops and is equal to release 1.2
with ``test_mode`` at 0 (section 7), but the release 1.2 bench failed on it:

.. code-block:: text

   reset_sys       0.85 s  BENCH FAIL synth_valid high in reset (4 errors)

The bench's ``reset_sys`` run raises ``test_mode`` with ``scan_clk`` on the
sys_clk edges and expects cycle 0 at the release of ``rst_n`` itself
("cycle 0 follows the two synchronizer stages, which test mode passes
by"); with the change the sys_clk units left reset two edges later. The
reset through the bypass is a function of release 1.2 that the bench checks,
so an enable that keeps it must read the ports. The change was taken back
(``/var/cache/troyes_dpll/cg13/rtl_bank_reset.diff``).

**Commit 06a97e5.** The banks of the bypass class get clock gates written in
the RTL, as the synthesizer port's last words and the sequencer's status
words already have: a ``clock_gate`` whose enable is the bank's load
condition or the reset, and the bank on its gated clock with the reset and
the load value alone. Synthesis keeps a gate that the RTL instantiates
whatever its enable reads, and the bypass, and so the reset in test mode,
is unchanged. The gated banks are given in the following table.

======================  ==================================================  ======  ======
unit                    banks                                               gates   flops
======================  ==================================================  ======  ======
``g_ref[n].u_ref``      timestamp and count (``ts``, ``cnt``)               16      1,024
``u_freq_monitor``      snapshot (turn cycle 0), PNOM words (2, 3) and dt,  8       447
                        history (4), settings (5), products, counts (6),
                        deviation (13)
``u_sequencer``         slot samples (cycles 0 and 1), gains address,       4       110
                        gains data and mask
``u_synth_port``        synthesizer word and channel                        1       52
``u_datapath``          edge difference                                     1       16
all                                                                         30      1,649
======================  ==================================================  ======  ======

PNOM is now held as two registers, ``pnom_low`` and ``pnom_high``, because
its words load in different turn cycles on different gated clocks. The
frequency monitor's two flags of turn cycle 7 stay on the enable (under 4
bits), as do the sequencer's frame counters (19 bits with three enables, one
of them open three cycles in four) and the monitor's memory address (8
bits), which synthesis had gated without the bypass (E3) and which were
left for a later change. Gates of over 8 flops get a tree behind them in
layout, as the 16 of release 1.2 do.

5 Gates for the other classes, tried and not committed
======================================================

A second change wrote gates for the banks that synthesis leaves ungated for
other reasons: the cfg_clk register file (35 gates: the three low registers,
each ratio, each channel's configuration and captured high word), the AXI
slave's request captures and read response (3), the gains access's read
data and two staged words and the read captures (4), and in each reference
domain the ratio and the held code and count (32; the toggle stays on the
ungated clock, whose delay the toggle window counts). Its synthesis gated
6,268 flops with 464 gates (cfg_clk 664 of 681, ref_clk 608 of 912).

Its first version failed the bench (``registers``: ``AXI read 0x0008 ...
read 00000000, expected 00000020``, and 11 other runs): the cfg_clk
registers clear asynchronously, and a simulation that starts with the clear
already low sees no falling edge, so they take their reset values only
from clock edges under the clear (doc/plan.rst section 7.2), which closed
gates no longer passed. With the clear in each enable every bench run
passed. The equivalence check did not prove it:

=================================================  =============================================
job                                                result
=================================================  =============================================
the whole change, mode replace                     exit 1: differ at ``s_axi_rdata[11]`` in frame
                                                   18, 578 registers without partner
the whole change, mode reset (both resets, 8       exit 1: differ at ``s_axi_rdata[10]`` in frame
cycles)                                            32
the change without the cfg_clk and AXI gates       exit 2: no relation between the registers found
                                                   (616 without partner)
reference domains alone                            exit 2: no relation found (604 without partner)
the cfg_clk and AXI gates without the clear in     exit 2: budget of 900 s spent
their enables
=================================================  =============================================

The difference reaches the AXI read data, which reads the captures and the
cfg_clk registers; it was not traced to a cause in this run. The change is
kept in ``/var/cache/troyes_dpll/cg13/rtl_stage2.diff`` and stays open.
The trial changes of this run, both diffs in ``/var/cache/troyes_dpll/cg13``
among them, were not kept, and run 047 writes the gates again.

6 Counts before and after
=========================

The synthesis of commit 06a97e5 (``/var/cache/troyes_dpll/cg13/flow/synth``)
gave 52,444 cells (48,351 without buffers and ties; 1.2: 54,334 and
50,181), 4,750 inverters (6,355) and a standard-cell area of 831,051 um2
(847,087), with the same 8,220 registers. Synthesis reports the same 344
inferred gates on 2,732 bits and no bit with a late or untimed enable (1.2:
64). The script's tables before and after are given below: flops, gates
and gated flops of both releases, and the ungated flops of 1.3 by class.

==========================  =====  =========  =========  =========  =========  =========  =====  ============  ==============  ===========  =====
unit                        flops  gates 1.2  gates 1.3  gated 1.2  gated 1.3  no enable  count  reset bypass  clear in logic  other clock  other
==========================  =====  =========  =========  =========  =========  =========  =====  ============  ==============  ===========  =====
``g_history[n].u_history``  196    24         24         192        192        4          0      0             0               0            0
``g_ref[n].u_ref``          2,016  0          16         0          1,024      112        273    256           351             0            0
``u_axi_slave``             109    0          0          0          0          0          0      0             109             0            0
``u_chan_state``            65     8          8          64         64         1          0      0             0               0            0
``u_clock_reset``           61     0          0          0          0          60         0      1             0               0            0
``u_datapath``              3,000  271        272        2,148      2,164      830        0      1             0               0            5
``u_estimator``             49     6          6          48         48         1          0      0             0               0            0
``u_freq_monitor``          564    0          8          0          447        27         0      90            0               0            0
``u_gains``                 33     4          4          32         32         1          0      0             0               0            0
``u_monitor``               49     6          6          48         48         1          0      0             0               0            0
``u_registers``             828    0          0          0          0          74         2      136           568             48           0
``u_sequencer``             762    33         37         272        382        350        0      30            0               0            0
``u_synth_port``            446    8          9          384        436        10         0      0             0               0            0
``u_time_counter``          42     0          0          0          0          0          6      36            0               0            0
all                         8,220  360        390        3,188      4,837      1,471      281    550           1,028           48           5
==========================  =====  =========  =========  =========  =========  =========  =====  ============  ==============  ===========  =====

The classes are those of 1.3. In 1.2 the reset bypass class held 2,199
flops; 1,649 of them are now gated. Gates per flop count: 8 (327), 7 (18),
6 (1) inferred, and 96, 78, 66, 64 (18), 52, 49, 48 (8), 32 (2), 30 (2), 16
and 9 (8) written in the RTL. Every gated flop is still on sys_clk.

7 Proofs and simulations
========================

``tools/rtl_equivalence.sh WORK GOLDEN_RTL CANDIDATE_RTL`` and ``make
rtl-equivalence`` (golden: ``rtl/`` of ``RTL_GOLDEN``, 03f14b4 by default;
candidate: ``RTL_CANDIDATE``, ``rtl/`` by default) prove two RTL trees
equal with eqcheck. eqcheck takes a word-level reference only as its
golden, so the golden RTL is written by ``gatesyn ref`` and the candidate is
synthesized by ``tools/synth.tcl``, whose stages are the hints. The job is
that of ``tools/eqcheck.sh``: ``test_mode`` and ``scan_en`` held at 0, every
clock listed, mode ``replace`` (each power-up of the candidate acts as one of
the golden), registers paired through the hints and proved by induction,
clock gates as cells, the eight SRAMs compared at their pins,
``control_rule: off``. The golden's findings name an x, so ``golden_x`` is
``dont_care``. The claim is on the candidate's synthesized netlist; ``make
equivalence`` proves a layout's netlist against the candidate RTL the same
way. The proof says nothing of test mode, which the bench's ``reset_sys``
run exercises, nor of glitches or crossings between clocks.

=================================================  ==========================================
candidate                                          result
=================================================  ==========================================
``rtl/`` of 4b9f205 (release 1.2's RTL)            exit 0, 37 s
``rtl/`` of 06a97e5 (commit 06a97e5)               exit 0, 53 s; ``make rtl-equivalence``
                                                   exit 0 in 3 min 33 s on a loaded machine
the bank-reset change of section 4                 exit 0 (it changes test mode only)
``rtl/`` with CONFIG version 2 (``8'd1`` to        exit 1 after about 5 minutes: "the designs
``8'd2``)                                          differ at s_axi_rdata[8] in frame 759"
=================================================  ==========================================

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at
   constants: test_mode=0, scan_en=0; ...; boxes, compared at their pins alone: 8

On commit 06a97e5, ``make bench`` passed all 13 runs of
``tests/cases/release_1v2/`` (``reset_sys`` ``BENCH PASS``), and ``make
model-check`` gave ``model/slot_table.csv: PASS`` and 88 passed, 12 xfailed
in 34 s. Both ran in ``git archive 06a97e5`` in
``/var/cache/troyes_dpll/cg13/tree_final``, since the bench writes
``build/verif/bench`` in its tree and another engineer worked in
``/work/main`` at the same time.

The layout stages ran to placement on the RTL of commit 06a97e5 (``make
place BUILD_DIR=/var/cache/troyes_dpll/cg13/flow THREADS=4 -o
start-floorplan``) with the flow scripts of the working tree at 09:04 UTC,
which held another engineer's uncommitted changes to
``flow/eco_floorplan.tcl``, ``flow/place.tcl``, ``flow/settings.tcl`` and a
new ``flow/scan_order.tcl``. The placement figures are therefore not those
of a commit; the simulations and the equivalence check judge the netlist. Without ``-o start-floorplan`` the command line's
``BUILD_DIR`` reaches the release 1.0 tree's make through ``MAKEFLAGS``: a
first attempt wrote release 1.0's netlist and floorplan into the build
folder, over the 1.3 netlist, and placed release 1.0; it was thrown away.
The 1.0 floorplan in ``build/releases/1v0`` was already built and was not
touched. On the placed netlist:

=============================================  ==================================================
check                                          result
=============================================  ==================================================
placement timing (ideal clocks)                setup WNS -0.284 ns, TNS -0.284 ns on one endpoint,
                                               ``u_registers.read_capture[4]`` from the AXI
                                               slave's ``write_pending`` (no gate on the path);
                                               worst hold -0.628 ns
``clock_gating.py --require-sce``              PASS: 390 gates, all SCE on ``scan_en``; 4,837 of
                                               8,280 flops gated (60 spare flops with tied
                                               clocks), 25 lockup latches
``make equivalence``                           exit 0 in 24 s (placed netlist against ``rtl/``)
``make scan-sim``                              PASS: 8 chains, 8,220 flops, 0 wrong bits (81 s)
``make x-sim``                                 PASS: unknown samples 0, control outputs known from
                                               cycle 48 to 3300
=============================================  ==================================================

8 Not run
=========

Sign-off, the clock tree, routing and power were not run, so the power
saved is not known; the clock tree of 1.2 took 31.0 of 57.8 mW (run 038).
The 30 new gates drive 16 to 96 flops each and need a tree behind them,
which changes the insertion and skew figures (1.2: 2.670 ns at slow, 30 ps
from its limit). The setup miss at placement is on a path that the change
does not touch and is left to the later stages' repair. The gates of
section 5 stay open, and so do the 27 flops of section 4 (frame counters
and the memory address) that were left on their enables.
