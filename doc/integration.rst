.. ============================================================================
.. integration.rst - Troyes-DPLL integration notes for the chip
.. ============================================================================

======================================
Troyes-DPLL integration notes
======================================

1 Block
=======

Troyes-DPLL (``troyes_dpll``) is the time-shared digital PLL and holdover
engine of the network synchronizer, hardened as one block in IHP SG13G2. It
takes sixteen references, runs eight DPLL channels on one shared datapath at
133 MHz and sends each channel's frequency word to the output synthesizer
beside it. It holds eight single-port SRAMs and about 66,000 cells, 780 of
them spare cells for metal-only changes, and is configured over AXI4-Lite.
Its function and registers are given in the Troyes-DPLL specification and
the Troyes-DPLL interface.

These notes describe release 1.3, which gates more of the block's flops
and builds its clock tree for lower power. Its function, ports, pins and
registers are those of release 1.2. It is placed and routed again on the
floorplan of release 1.0. The floorplan stage takes the die, core, rows,
pins and macros of release 1.0, so the ports, pins, pin order, die and core
of release 1.0 are kept, and placement fixes those pins before its first
global placement. The port budgets are those of release 1.0. The
synthesizer port is placed in a strip at its east pins. Release 1.3 has
390 clock gates, 30 of them written in the RTL, which gate 4,837 of the
8,220 flops (release 1.2: 360 gates and 3,188 flops).

Against release 1.1, the estimator's change of release 1.2 shows at the
chip only in the gains memory and in the phase alarm. The register map, the
word numbers of the gains memory and the CONFIG register (version 1) are
those of release 1.1, so software cannot tell releases 1.1, 1.2 and 1.3
apart by register. The words of the following table changed in unit or
meaning in release 1.2 and must be computed again for software written for
release 1.1. Their conversions from physical values are given in the
Troyes-DPLL interface, section 4.1.

==== ======= ===================================================================
word name    release 1.2
==== ======= ===================================================================
8    A       converts D / 2^16, the frequency of the reference less that of the
             output, into p per update. It acts in every prediction-only and
             HOLD update, where release 1.1 converted g, the difference cut to
             24 bits, in HOLD updates alone.
9    A2      A^2 / 2^16, signed. It holds that value only for ``|A|`` up to
             741,455.
10   Q0      process noise of P00 per prediction-only or HOLD update.
11   Q1      process noise of f per step of 2^15 updates, where release 1.1
             added it in every update. For a given noise per second the word
             is inversely proportional to the update rate.
12   Q2      process noise of d per step, in 2^-30 FW units squared per update
             squared, where release 1.1 added it in every update. For a given
             drift noise per second the word is inversely proportional to the
             cube of the update rate.
14   PLIM    phase alarm limit on ``|p| >>> 16`` plus one standard deviation,
             where p is the time error counted from the last observed edge of
             the reference.
==== ======= ===================================================================

Because p counts from the last observed edge, a holdover starts with the
time error accrued since that edge, where release 1.1 started it from zero
at the last LOCK update. With a slow reference (1 Hz) the phase alarm can
therefore be raised earlier in a holdover than in release 1.1. A, A2 and
PLIM must be changed only while the channel is disabled or in LOCK with a
tracked reference. The two words that release 1.2 adds to each channel's
estimator memory (the fine word of f and the step count) are internal and
cannot be reached over AXI.

Release 1.4 changes the estimator again, and CONFIG reads version 2 (the
Troyes-DPLL interface, section 4.2), so that software can tell it from
releases 1.0 to 1.3, which all read 1. The gains words of the following
table change in release 1.4. Q1, R, A, PLIM and the other words keep their
units.

==== ======= ===================================================================
word name    release 1.4
==== ======= ===================================================================
9    A2      no effect. Every update forms ``min((A * A) >>> 16, 2^23 - 1)``
             from the A that it reads, so no update mixes two values of A. A
             write is kept and reads back as written.
12   Q2      process noise of d per step in 2^-42 FW units squared per update
             squared, 2^12 finer than in release 1.2 (Q2 = 1 is 1.9 x 10^-31
             per second cubed at eight channels). A word written for release
             1.2 or 1.3 gives 4,096 times less drift noise on release 1.4.
13   R       at least 64, where earlier releases took any R of at least 1.
==== ======= ===================================================================

The holdover words that software reads (FW, and through the status words the
phase alarm) keep their units. The estimator holds f, d, P11, P12 and P22
with fine words in its memory (13 words a channel against 11), so a drift
as small as the oscillator's aging is resolved under FW noise and a
holdover carries it on. Over a long holdover the words therefore differ
from those of release 1.3 by the drift that 1.3 could not resolve, and
from the first updates by the finer K2.

Release 1.5 reads CONFIG version 3. Its ``FINE_SPLIT`` is the first code of
the rising-edge sampler's window, reset to 9, where release 1.4 took it as
the code from which the falling-edge sample is used, reset to 32. Software
that wrote ``FINE_SPLIT`` for release 1.4 must leave it at its reset value
on release 1.5 or set it from the code's measured offset (section 5.4).
Both resets must be asserted together at power-up, and a wide pair answered
OKAY is written through either reset alone (section 6). A write of
``REF_RATIO`` takes effect at the next enable of its input or after
``rst_n``.

Release 1.4's layout (run 052, commit 7cf8335, sign-off ``troyes_dpll_1v4``)
keeps the outline, pins, pin order, macros and grid of release 1.0 (frozen
check: 0 changes), and its hand-off views passed the view check at an empty
top with 0 misses. Its clock arrives later than release 1.3's: the sys_clk
insertion at slow is 2.813 ns (mean 2.454 ns, release 1.3: 2.504 and
2.298), over the specification's 2.7 ns, so a chip that balances its own
registers against the block must take the latency from the release 1.4
views, not from the tables below. Setup at slow is +0.134 ns, hold at fast
+0.137 ns, the static IR drop 0.032% and the power on the workload
33.95 mW at typical.

The other measured figures below are those of run 045 (commit 7f8f3ea,
release 1.3), the routed layout that ``make signoff`` built from a clean
clone of that commit, and of its sign-off run (``troyes_dpll_1v3``), unless a
table or sentence names another run. They were not measured again on release
1.4's layout. Timing figures are given at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners.

2 Abstract
==========

2.1 Outline and keep-out
------------------------

The block is a LEF macro of class BLOCK, 2330.40 um wide and 1456.98 um
high, with its origin at the lower-left corner. The north-east corner from
x = 1747.68 um and y = 968.52 um to the die corner (582.72 x 488.46 um) is
a keep-out for the synthesizer's fractional-N PLL and belongs to the chip.
The block has no cell, wire or grid shape there, nor within 2.0 um of it.
The chip may place its PLL in the keep-out and route there on every layer.
The outline is that of release 1.0 (run 026, commit 8f42520), and the
frozen check of run 045 found it unchanged.

2.2 Pins
--------

Every signal pin is a single rectangle on the die edge, 0.20 x 0.72 um on
Metal2 on the south edge and 0.72 x 0.20 um on Metal3 on the west and east
edges. The pins are those of release 1.0 (run 026, commit 8f42520), which
the frozen check of run 045 found unchanged in shape, edge and order. They
are given in the following table, with their position along the edge (x
for the south edge, y for the others).

=========================================== ======= ======= ==================
pins                                        edge    layer   position (um)
=========================================== ======= ======= ==================
``ref_clk[15:0]``, ``ref_fine[95:0]``       west    Metal3  240.66 to 412.02
``synth_status[7:0]``                       east    Metal3  357.42 to 378.42
``synth_channel``, ``synth_freq_word``,     east    Metal3  444.78 to 527.94
``synth_valid``
``rst_n``, ``scan_clk``, ``cfg_rst_n``,     south   Metal2  826.08 to 828.96
``test_mode``
AXI slave                                   south   Metal2  829.92 to 1367.52
``scan_in[3:0]``                            south   Metal2  833.76 to 836.64
``alarm``                                   south   Metal2  991.20
``cfg_clk_o``                               south   Metal2  1064.16
``scan_en``                                 south   Metal2  1087.20
``scan_out[7:0]``                           south   Metal2  1150.56 to 1239.84
``sys_clk``                                 south   Metal2  1164.96
``scan_in[7:4]``                            south   Metal2  1500.96 to 1503.84
=========================================== ======= ======= ==================

The reference clocks lie among the fine-code bits (``ref_clk`` from 257.46
to 360.78 um), and ``sys_clk`` and ``scan_out`` lie among the AXI pins.

The signal ports other than the clocks are buffered at the edge. Each port
buffer (``sg13g2_buf_4``) is placed at its pin before the timing-driven
placement and keeps its cell through the flow, so that the wire from the
pin to the logic inside the block is driven by the buffer and not by the
chip. The input pin capacitance that the timing models give is then that
of the buffer and its short wire to the pin. The wire between a pin and
its buffer is kept as well, so hold repair cannot insert a cell there. The
buffers of the synthesizer port's pins join that unit's placement group,
which holds them in its strip at the pins. In the tree stage's layout of
run 045 (commit 7f8f3ea), 287 ports drive their port buffer directly, at
most 18.8 um from the pin, and no port drives a hold cell. ``rst_n``,
``scan_en`` and ``scan_clk`` drive a buffer that repair had resized before
the port buffers were kept.

The abstract gives each pin its antenna figures (gate and diffusion area
and the partial metal and cut areas of its net inside the block), so that
the chip's antenna check can see the block's side of every net.

2.3 Obstructions
----------------

The abstract's obstructions are given in the following table.

============== ================================================================
layer          obstruction
============== ================================================================
OVERLAP        the L-shaped outline, die less the keep-out
Metal1 to      the block's shapes grown by 40 routing pitches, which cover
Metal5         the L outline except narrow channels along the edges
TopMetal1      the supply stripes (section 3) grown the same way, covering
               the L outline
TopMetal2      none
============== ================================================================

Over the L outline the chip may route TopMetal2 anywhere and drop TopVia2
onto the supply stripes. Metal1 to TopMetal1 must be used there only to
reach the pins, because the block's sign-off saw no chip wire beside its
own.

3 Supplies
==========

The block has one supply, VDD at 1.2 V nominal, and ground VSS, both as
TopMetal1 stripes that are the block's supply pins. The stripes are drawn by
the grid of release 1.0 (run 026, commit 8f42520) on the same floorplan in
every later release. They are given in the following table (x of the stripe
centres from the block's origin).

====== =========== ======= ========================== ======= ================
net    layer       width   centres                    count   extent
====== =========== ======= ========================== ======= ================
VDD    TopMetal1   5.0 um  20.96 + 50k um, k = 0..46  47      y 3.6 to 1455.5
VSS    TopMetal1   5.0 um  45.96 + 50k um, k = 0..45  46      y 3.2 to 1455.9
====== =========== ======= ========================== ======= ================

The 12 stripes of each net that lie under the keep-out or at its edge
(x above 1745 um) stop at y = 964.88 um. The chip's TopMetal2 grid connects
to the stripes by TopVia2.

The static IR drop of run 045 was 0.038% (0.451 mV on VDD, 0.384 mV on VSS)
at 37.1 mW on the typical corner's workload, with an ideal supply on each of
the 47 VDD and 46 VSS pin shapes. The limit is 3% on each rail for the whole
path from the chip's supply to the block's cells, so the chip's own drop to
the stripes must be budgeted on top of the block's, within the same 3%. A
chip grid that reaches the stripes at fewer points than the whole stripe
raises the block's share. Of the 37.1 mW, the clock network takes 16.6 mW,
the sequential cells 17.8 mW and the SRAMs 0.3 mW (release 1.2: 57.8 mW,
31.0 mW of it in the clock network). Both figures are estimates, since they
rest on the typical corner alone and on activity from a simulation without
cell delays, which leaves glitch power out.

4 Clocks
========

4.1 Clocks at the ports
-----------------------

The block's clocks are given in the following table.

============== ========= ============ ==========================================
clock          port      period       relation
============== ========= ============ ==========================================
sys_clk        in        7.5 ns       main clock, 133 MHz
cfg_clk_o      out       15.0 ns      sys_clk divided by two inside the block,
                                      the reference of the AXI budgets
ref_clk[n]     in        6.4 ns min   16 references, 1 Hz to 156.25 MHz,
                                      asynchronous to all others
scan_clk       in        40 ns        scan shift only (section 7)
============== ========= ============ ==========================================

cfg_clk_o rises on every other rising edge of sys_clk, later than that
edge at the sys_clk pin by the delay given in section 4.2. In scan shift it
carries scan_clk. While both resets are asserted it stops low (section 6).

4.2 Insertion and phase
-----------------------

Every port budget except the AXI ones counts from the mean clock arrival
at the block's registers, so the chip's clock tree must deliver each clock
to the block's pin earlier, by that insertion, than to the chip registers
that talk to those ports. The AXI budgets count from the cfg_clk_o edge at
its pin. The insertions are given in the following table, in ns after
the clock edge at the block's pin, as the sign-off run of run 045 (commit
7f8f3ea) reads them. A mean is the latency of the register nearest the
mean, midway between its early and late arrival.

========================================= ========= ========= ========= ========
arrival                                   slow      typical   fast      mode
========================================= ========= ========= ========= ========
sys_clk at the registers (mean)           2.184     1.359     0.889     func
ref_clk[n] at the registers (mean)        2.135 to  1.331 to  0.897 to  func
                                          2.316     1.456     0.990
cfg_clk_o at its pin, from sys_clk        3.145     1.942     1.265     func
cfg_clk at its registers, from sys_clk    3.028     1.869     1.214     func
scan_clk at the registers (mean)          3.377     2.111     1.401     shift
cfg_clk_o at its pin, from scan_clk       3.092     1.933     1.290     shift
========================================= ========= ========= ========= ========

The timing models also carry a minimum and a maximum clock-tree path for
sys_clk and every ref_clk. For sys_clk they take in the sinks that the
block's skew schedule clocks up to 1.0 ns early and the cfg_clk registers
behind the divider, and run from 1.23 to 2.99 ns at slow in the views of
run 045 (nominal, rising, at the models' input slew of 0.097 ns). A chip
tree must be balanced to the mean arrival above, not to either end of that
range.

5 Port timing
=============

5.1 Budgets
-----------

The port budgets of the func mode are given in the following table. Input
and output delays count from the mean arrival at the registers of the
clock named (section 4.2), except the AXI budgets, which count from the
cfg_clk_o edge at its pin.

================================= ========== ============= ============
ports                             clock      input delay   output delay
================================= ========== ============= ============
``s_axi_*``                       cfg_clk_o  0.0 to 7.5 ns 0.0 to 7.5 ns
``synth_freq_word``,              sys_clk                  0.0 to 2.6 ns
``synth_channel``,
``synth_valid``
``synth_status``                  sys_clk    0.0 to 3.0 ns
``alarm``                         sys_clk                  0.0 to 3.8 ns
``ref_fine[6n+5:6n]``             ref_clk[n] 0.0 to 4.4 ns
``scan_in`` (held off in func)    sys_clk    0.0 to 1.0 ns
``scan_out``                      sys_clk                  0.0 to 3.75 ns
================================= ========== ============= ============

The resets are asynchronous. Each is bounded by one sys_clk period (7.5 ns)
to its synchronizers, with no hold requirement. ``test_mode`` and
``scan_en`` are static and must be 0 in func. Every input is timed with an
``sg13g2_buf_4`` driver and every output with a 10 fF load.

In scan shift every port has 0 to 10 ns against the mean arrival of
scan_clk at the registers, at the 40 ns shift period, with ``rst_n`` and
``cfg_rst_n`` held at 1.

5.2 Slack at sign-off
---------------------

The worst port slacks of the func mode in the sign-off run of run 045
(commit 7f8f3ea) are given in the following table, in ns against the
budgets of section 5.1. The resets are timed against their one-period
bound alone, with no hold check.

===================== ======== ======== ======== ======== ======== ========
ports                 slow,    slow,    typical, typical, fast,    fast,
                      setup    hold     setup    hold     setup    hold
===================== ======== ======== ======== ======== ======== ========
``s_axi_*`` inputs    +5.165   +0.730   +5.974   +0.429   +6.432   +0.273
``s_axi_*`` outputs   +5.758   +0.938   +6.362   +0.563   +6.697   +0.340
``synth_*`` outputs   +3.607   +0.668   +4.027   +0.390   +4.263   +0.231
``synth_status``      +2.938   +0.350   +3.440   +0.233   +3.706   +0.157
``alarm``             +1.923   +1.235   +2.512   +0.752   +2.848   +0.478
``ref_fine``          +0.124   +0.566   +0.755   +0.335   +1.117   +0.204
``scan_in``           +1.729   +0.617   +2.047   +0.381   +2.216   +0.251
``scan_out``          +1.202   +0.776   +2.175   +0.480   +2.728   +0.304
``rst_n``             +3.181            +4.842            +5.773
``cfg_rst_n``         +3.313            +4.945            +5.847
===================== ======== ======== ======== ======== ======== ========

Sign-off records an input's own path only where it is the worst at its
register. Of the 73 AXI inputs, 2 have a setup figure in func at every
corner and 67 have a hold figure. Every ``synth_status`` pin has both, and
4 of the 8 ``scan_in`` pins have a hold figure. The least margin is on
``ref_fine`` setup at slow (``ref_fine[55]``, an input of ``ref_clk[9]``)
and on ``synth_status`` hold at fast.

In scan shift every port meets its budget with more than 8.9 ns of setup
slack. The worst hold slacks in that mode are given in the following table,
in ns, from the same run.

===================== ======== ======== ========
ports                 slow     typical  fast
===================== ======== ======== ========
``s_axi_*`` inputs    +0.746   +0.439   +0.268
``s_axi_*`` outputs   +0.745   +0.442   +0.267
``synth_*`` outputs   +0.709   +0.416   +0.244
``synth_status``      +0.186   +0.130   +0.090
``alarm``             +1.276   +0.777   +0.492
``ref_fine``          +0.524   +0.290   +0.144
``scan_in``           +0.572   +0.339   +0.182
``scan_out``          +0.816   +0.505   +0.318
===================== ======== ======== ========

5.3 At the pins
---------------

The timing that the views give at the block's pins is given in the following
table. It comes from the view check of run 019, on the views of layout
views_dev at an empty top with the block's uncertainty (0.2 ns setup, 0.05
ns hold) and 5% derates. The view check of section 10 compares slacks and
does not write windows, so no later release has them tabulated. views_dev
predates the clock gates, the ECO stage, the port buffers at the pins, the
estimators of releases 1.1 and 1.2 and the clock tree of release 1.3, so
these windows show the form of the timing at the pins and not the figures of
release 1.3. An input must be stable over its window, counted from the
capturing clock edge at the pin. An output changes within its window after
the launching edge.

===================== ========== ================== ================== ==================
ports                 clock      slow (ns)          typical (ns)       fast (ns)
===================== ========== ================== ================== ==================
``s_axi_*`` inputs    cfg_clk_o  -2.38 to -0.23     -1.53 to -0.12     -1.06 to -0.06
``s_axi_*`` outputs   cfg_clk_o  0.50 to 1.64       0.30 to 1.00       0.19 to 0.65
``synth_*`` outputs   sys_clk    2.53 to 5.13       1.59 to 3.10       1.08 to 1.95
``synth_status``      sys_clk    +0.16 to +1.33     +0.13 to +0.92     +0.10 to +0.68
``alarm``             sys_clk    3.01 to 3.43       1.87 to 2.14       1.24 to 1.41
``ref_fine``          ref_clk[n] +0.83 to +1.75     +0.46 to +1.12     +0.27 to +0.78
``scan_out``          sys_clk    2.82 to 4.46       1.75 to 2.76       1.16 to 1.80
===================== ========== ================== ================== ==================

The views of run 045 read the AXI ports 0.10 to 0.29 ns worse than
sign-off, since a timing model cannot carry the clock reconvergence credit
between cfg_clk_o and the AXI registers (section 10).

Note that the windows of ``synth_status`` and ``ref_fine`` lie after the
edge at the pin, by about the insertion of section 4.2. Every port budget of
the block, the fine code's included, counts from the mean clock arrival at
its port registers, so the chip must balance its own ref_clk and sys_clk
trees to the block's insertion of section 4.2, or delay the inputs by it.
A code that changes at the pin edge with no such balance misses the
block's hold at every corner.

5.4 Fine code alignment
-----------------------

The fine code gives the position of a reference edge in 64 steps from the
sys_clk rising edge at the block's pin, and the block takes its coarse cycle
from one of two samplers of the reference toggle, chosen by the code
(Troyes-DPLL specification, section 4.3). The toggle path is timed to reach
the samplers 0 to 1.6 ns after the reference edge, with both clock trees'
insertion counted from the pins, and at the reset value of ``FINE_SPLIT`` (9)
every code keeps at least 1.05 ns from its sampler's edges. The chip must
therefore hold the interpolator's step 0 within 1.05 ns of the sys_clk
rising edge at the block's pin, at every corner. An edge outside that
tolerance can be stamped one sys_clk cycle (64 steps) off.

On the layout of release 1.5 the routed toggle paths, with the samplers'
own clock arrival, setup and hold and the clock uncertainty, leave step 0
free to lie from 1.203 ns before to 1.280 ns after the sys_clk edge at the
pin at every corner (``make measure-fine-margin``, run 057). A chip that
aligns the code to the mean arrival of section 4.2, as it does the port
budgets, loses from these figures the difference between that mean and the
sys_clk pin, which has not been measured. A constant offset of the code
can be taken up by ``FINE_SPLIT``, whose every step moves the samplers'
windows by one code (117 ps).

6 Resets
========

``rst_n`` resets the sys_clk domain and ``cfg_rst_n`` the cfg_clk domain,
both active low. Each is synchronized in its own domain on assertion and on
release, and must be held low for at least four sys_clk cycles with sys_clk
running. Both must be asserted together at power-up. The first frame
starts at the second rising edge of sys_clk at which ``rst_n`` is sampled
high. What each reset does at the ports is given in the following table.

=================== ============================================================
event               ports
=================== ============================================================
``rst_n`` alone     ``synth_valid`` and the AXI ready outputs are low. A gains
                    access accepted before the reset is answered with SLVERR.
                    cfg_clk_o keeps running, and the configuration registers
                    (except REF_TOO_FAST, which clears) and ``u_gains`` keep
                    their contents. A wide pair answered OKAY before the reset
                    is written after the release.
``cfg_rst_n`` alone The AXI slave is idle with its ready outputs low, and
                    every channel and input is disabled. The sys_clk logic
                    and cfg_clk_o keep running, ``u_gains`` keeps its
                    contents, and a wide pair answered OKAY before the reset
                    is still written.
both                As both of the above, except that a wide pair not yet
                    written is lost. cfg_clk_o stops low at the third sys_clk
                    edge after the later assertion and restarts after
                    release.
input disabled      That input is not qualified, and the channels that use it
                    switch or enter holdover.
=================== ============================================================

After any reset the first AXI access is accepted in the first cfg_clk cycle
in which the cfg_clk copy of the sys_clk reset is released. A request that
waits at the release of ``cfg_rst_n`` is accepted in the third cfg_clk cycle
that begins after the release at the earliest, and in the fourth at the
latest, where the release falls in the setup and hold window of the reset
synchronizer's first stage. While
``test_mode`` is 1 the synchronizers pass the port resets straight through.

7 Test
======

7.1 Modes
---------

The block has a func mode and a scan shift mode, given in the following
table. Capture is not constrained, and no test patterns are provided.

=========== =========== ========= ============================================
mode        test_mode   scan_en   effect
=========== =========== ========= ============================================
func        0           0         Functional clocks and resets.
scan_shift  1           1         The root muxes of sys_clk, cfg_clk and every
                                  ref_clk select scan_clk, and cfg_clk_o
                                  carries it. Every scan flop shifts and
                                  every clock gate (390 in run 045) is held
                                  open by ``scan_en``. The SRAMs'
                                  ``A_MEN`` is held at 0, the reset
                                  synchronizers pass the port resets through
                                  and the input-disable terms are masked.
=========== =========== ========= ============================================

In scan shift ``rst_n`` and ``cfg_rst_n`` must be held at 1.

7.2 Chains
----------

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. They are stitched
at placement and reordered by clock leaf after the clock tree, so that most
shifts stay on one leaf. The reorder keeps each chain's length, first and
last register and lockup latches. Their lengths in run 045 (commit
7f8f3ea) are given in the following table, from its stitch report.

====== ======= ========= ================================= ==================
chain  flops   lockups   first register                    last register
====== ======= ========= ================================= ==================
0      1,041   5         falling-edge sampler, input 3     sys_clk register
1      1,025   4         ref_clk14 count register          sys_clk register
2      1,026   5         ref_clk12 ratio register          sys_clk register
3      1,025   4         ref_clk6 count register           sys_clk register
4      1,025   4         ref_clk5 ratio register           sys_clk register
5      1,026   1         cfg_clk register                  sys_clk register
6      1,025   1         cfg_clk register                  sys_clk register
7      1,027   1         cfg_clk register                  sys_clk register
====== ======= ========= ================================= ==================

The 8,220 flops take 1,041 shift cycles, 41.6 us at 25 MHz. Chain 0 starts
with the falling-edge samplers, since a falling-edge flop behind a rising
one would take the same bit. A lockup latch (``sg13g2_dllrq_1``,
transparent while its sending root's clock is low, reset tied high) stands
wherever a chain passes from one clock root to another, 25 in all. Every
chain ends on a sys_clk register that is not a synchronizer's first stage.
The 60 spare flops are in no chain (section 9). In run 045, 2,525 shifts
cross from one clock leaf to another, against 6,770 as stitched.

A shift simulation through every chain of the routed netlist of run 045
passed (8,220 flops, random and alternating patterns, 0 wrong bits), and so
did the four-state reset simulation of the same netlist.

8 Memories
==========

The eight SRAMs are the kit's single-port macros, given in the following
table.

================================ ================================== =============
instance                         macro                              contents
================================ ================================== =============
``u_chan_state``                 RM_IHPSG13_1P_256x64_c2_bm_bist    channel state
``g_history[0..3].u_history``    RM_IHPSG13_1P_256x64_c2_bm_bist    histories
``u_estimator``                  RM_IHPSG13_1P_256x48_c2_bm_bist    estimator
``u_monitor``                    RM_IHPSG13_1P_256x48_c2_bm_bist    monitor
``u_gains``                      RM_IHPSG13_1P_256x32_c2_bm_bist    gains
================================ ================================== =============

Their pins that the block does not use are tied inside it, as given in the
following table.

================================================ ====== =======================
pins                                             tie    reason
================================================ ====== =======================
``A_DLY``                                        1      the macro datasheet's
                                                        recommended setting
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,   0      BIST port unused
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``   0      BIST port unused
================================================ ====== =======================

The chip has no access to the memories' BIST port, and scan does not reach
the arrays, since ``A_MEN`` is held at 0 in test mode. The kit's SRAM
timing views give ``A_DLY`` no arc, so no timing run depends on its
setting.

9 Spare cells
=============

9.1 Groups
----------

Release 1.3 carries spare cells for later metal-only changes. They are
placed in groups on a square grid over the core once placement and the
scan stitch are done, before the clock tree. The counts, pitch and areas of
this section are those of the spare report of run 045 (commit 7f8f3ea,
``3_spares.txt``).

A group stands in one row, 45.12 um wide, and holds 170.6 um2 of cells. Its
cells in run 045 are given in the following table, with the kind that ends
each name.

============== ================== ========== ========== ============
kind           cell               per group  in block   area (um2)
============== ================== ========== ========== ============
nand0, nand1   ``sg13g2_nand2_2`` 2          120        1,306.4
nor0, nor1     ``sg13g2_nor2_2``  2          120        1,306.4
inv            ``sg13g2_inv_2``   1          60         435.5
buf            ``sg13g2_buf_2``   1          60         544.3
mux            ``sg13g2_mux2_1``  1          60         1,088.6
aoi            ``sg13g2_a21oi_1`` 1          60         544.3
oai            ``sg13g2_o21ai_1`` 1          60         544.3
flop           ``sg13g2_dfrbp_1`` 1          60         3,157.1
tie0 to tie2   ``sg13g2_tielo``   3          180        1,306.4
all                               13         780        10,233.2
============== ================== ========== ========== ============

The grid has 104 points, 166.56 um apart in x and 166.32 um (44 rows) in
y. The pitch is the whole number of rows whose groups come nearest 1% of
the standard-cell area. A point is dropped where its group would come
within 5 um of a blockage (the keep-out and the macro halos) or of a macro,
within 60 um of the face that holds a macro's pins, or within 20 um of the
die edge, where the port buffers stand. Of the 104 points, 60 hold a group.
The 780 spare cells take 10,233.2 um2, which is 1.01% of the standard-cell
area that placement left before they were added (1,017,423.0 um2).

9.2 State in the layout
-----------------------

The spares are given in the following table as the final layout holds
them.

=============== ===============================================================
item            state
=============== ===============================================================
placement       FIXED on the grid point. The placed cells were legalized
                around the groups.
inputs          Tied low by the group's ``sg13g2_tielo`` cells, each of which
                drives at most eight inputs on a net ``spare_LINE_COLUMN_lowN``.
                The flop's clock and reset are tied low too, so it is held
                in reset.
outputs         Open.
gates and ties  dont_touch, so that repair neither sizes nor removes them.
flops           Not dont_touch, because the clock tree builder stops on a
                dont_touch flop. Their tied clock keeps them off every clock
                net.
scan            In no chain, since the spares are added after the stitch.
hold buffers    Not counted, since the count takes only cells named
                ``hold<N>``.
names           ``spare_LINE_COLUMN_KIND`` (``spare_3_7_flop``), with lines
                counted from the south (0 to 7) and columns from the west.
=============== ===============================================================

9.3 Metal-only changes
----------------------

A metal-only change takes the nearest group that has a free cell of the
kind needed. The tie net is disconnected from the inputs that the change
uses, those inputs are connected to the logic, and the output is connected
to its loads. The changed nets are routed on the metal layers alone, and
the base layers (every cell in its place, fill included) stay as they are.
The result is checked by the sign-off command with a frozen table whose
start is the final layout of the release and which keeps ``base_layers``
beside the ports, pins, pin order and outline. Equivalence is proved
against the changed RTL, as after any functional change.

A change that needs a new register on a clock cannot be made in metal
alone. Such a register needs a leaf of the clock tree, which lies on the
base layers, and the clock pin of every spare flop is tied low. A spare
flop is also outside the scan chains.

10 Hand-off views
=================

The views of release 1.3 are built by ``make gds views`` into
``build/troyes_dpll_eco/views`` from the routed layout, and checked by
``make view-check`` against a sign-off run of the same layout named by
``VIEW_SIGNOFF``. That is by default the run of ``make signoff``
(``build/signoff/eco_full``), and otherwise one made by ``signoff run
signoff/troyes_dpll_eco.toml --only slack --out build/signoff/NAME``.
``make signoff`` runs the view check after the sign-off command. The
views of run 045 (commit 7f8f3ea), which ``make signoff`` built, are given
in the following table. None of them is committed.

=============================== ================ ==============================
file                            size (bytes)     content
=============================== ================ ==============================
``troyes_dpll.gds``             94,869,752       layout with the kit's cells
                                                 and SRAMs merged
``troyes_dpll.lef``             172,833          abstract (section 2)
``troyes_dpll.v``               12,053,682       routed netlist
``troyes_dpll_slow.lib``        1,042,394        timing model, func, slow
``troyes_dpll_typical.lib``     1,061,677        timing model, func, typical
``troyes_dpll_fast.lib``        1,050,209        timing model, func, fast
``troyes_dpll_slow.spef``       84,028,891       parasitics, slow (max RC)
``troyes_dpll_typical.spef``    84,028,891       parasitics, typical
``troyes_dpll_fast.spef``       84,028,891       parasitics, fast (min RC)
``troyes_dpll_func.sdc``        1,307,592        func constraints
``troyes_dpll_scan_shift.sdc``  1,163,716        scan shift constraints
=============================== ================ ==============================

The views are used as follows.

* Each timing model is written in a session with only its corner loaded,
  from the func SDC without its driver lines. Its check arcs include the
  block's 5% derates, while its delay arcs and clock-tree paths are
  nominal, so the chip derates the block instance as a cell.
* The models relate the AXI checks and arcs to ``sys_clk``, the divider's
  source, and give ``cfg_clk_o`` an arc from ``sys_clk``. The chip declares
  cfg_clk_o as a clock generated from sys_clk divided by two at the
  block's pin, and times the paths between cfg_clk_o and sys_clk with a
  multicycle of 2 for setup and 1 for hold, since the AXI registers take
  every other sys_clk edge.
* Each SPEF is the nominal extraction with its capacitance unit set to
  1.12 pF (slow), 1.00 pF (typical) or 0.88 pF (fast), as sign-off reads it.
  A reader that takes only a unit of 1 must scale the values itself.
* ``rst_n`` and ``cfg_rst_n`` carry setup arcs only and are bounded at the
  chip as asynchronous inputs. The ``scan_in`` arcs of the func models are
  unused, since ``scan_en`` holds the flops off them.
* The SDC files hold the block's own constraints of each mode as the timer
  read them on run 045, with reference pins on its registers, for timing
  the block flat. The func SDC removes the hold check from every register
  to the ``SCD`` pins of the 8,220 scan flops, which it lists one by one,
  since func holds ``scan_en`` at 0. Scan shift keeps that check.

The view check times each corner's model at an empty top, in a session
with only that corner loaded, and times the netlist view flat with the
corner's SPEF and the func SDC (``flow/view_flat.tcl``). Every input is
judged against its worst path in the flat timing, because sign-off keeps
one path a register and so has no figure of its own for an input whose
worst register is held by another path. The flat figure must in turn read
no more than 50 ps better than any figure that sign-off gives the same
input, and may read worse by any amount. Outputs, the cfg_clk_o phase and
the insertion of sys_clk and every ref_clk at its latest register are
compared with sign-off directly. The
top's slack less the block's, once both count from the same clock edge,
must lie between -0.350 and +0.100 ns for a port (a model cannot give back
the reconvergence credit between cfg_clk_o and the AXI registers, so
pessimism has the wider bound), and the phase and insertion must agree
within 0.100 ns. The resets and ``scan_in`` are left out, since no budget
of the views describes their func timing.

The views of run 031 went through the check in run 036, which failed on
38 AXI input setups at slow, 0.354 to 0.427 ns pessimistic, because
placement had left most AXI port buffers over a millimetre from their pins
(pin capacitance up to 0.461 pF). Since release 1.2 the port buffers are
placed at their pins for that reason.

The check passed on the views of run 045 (commit 7f8f3ea) with no miss.
The flat timing read no input more than 50 ps better than sign-off at any
corner. Every port, the phase and the insertions lay within their bounds at
every corner, as the following table gives (the top's slack less
sign-off's once both count from the same clock edge).

================================= ================== ================== ==================
figure                            slow (ns)          typical (ns)       fast (ns)
================================= ================== ================== ==================
sys_clk and ref_clk ports         -0.012 to +0.011   -0.010 to +0.009   -0.005 to +0.003
AXI ports                         -0.288 to -0.240   -0.178 to -0.147   -0.116 to -0.095
cfg_clk_o phase                   -0.002             +0.002             +0.003
insertion, latest register        -0.001 to +0.002   -0.000 to +0.002   +0.001 to +0.003
================================= ================== ================== ==================

The views of release 1.2 (run 038) failed the check on the flat hold of
``ref_fine[11:6]`` at slow, where hold repair had put delay cells between
the pins and their port buffers. Release 1.3 keeps that wire free of them
(section 2.2).

11 Not checked
==============

The whole sign-off ran on run 045 and passed (29 checks), with the frozen
check against the floorplan of release 1.0, DRC on the main rules (the
kit's extra rules and density were not run), LVS, antenna, IR drop, power,
equivalence and the gate-level simulations. The project's timing
comparison (every compared endpoint within 30 ps of sign-off), view,
utilization, shift and reset checks passed on the same layout. ``make
signoff`` ended with an error on two of its checks. The schedule check
missed release 1.3's insertion target at slow, 2.504 ns against 2.5 ns,
which is inside the specification's 2.7 ns (Troyes-DPLL clock-skew
schedule, section 5). The placement measurement found the logic of the
sixteen reference inputs 519 to 807 um from their pins in the final
layout, against its limit of 400 um. Both are targets of the release and
not limits of the specification. The following was not checked.

* The release bars were not run on release 1.3. They passed on release
  1.2 (run 039).
* The sign-off command's lock check found no lock to compare in the clean
  clone of run 045 and was not applicable.
* The floorplan check, which looks for cells and grid shapes in the
  keep-out, was not run on the layout of run 045.
* The windows at the pins of section 5.3 are of the views of views_dev
  (run 019), which predate the clock gates of run 017, the ECO stage of
  run 020 and releases 1.1 to 1.3. The views of run 045 passed the view
  check, which compares slacks and writes no windows.
* DRC and LVS treat the SRAMs as black boxes, and the abstract was not
  placed or routed to at a chip, nor compared with the GDS.
* No model of the scan shift mode was written. Shift timing at the chip
  rests on the scan_shift SDC.
* Sign-off records an input's own path only where it is the worst at its
  register, so only 2 of the 73 AXI inputs have a func setup figure in
  run 045 (section 5.2). The view check leaves the resets and ``scan_in``
  out in func.
* No metal-only change has been made with the spare cells, so the flow of
  section 9.3 is untried.
* The scaled SPEF unit was read only by the place-and-route timer and the
  open timer.
* The fine-code window of the specification at the pins does not match the
  constraints (section 5.3), and the chip's timing of ``ref_fine`` is open.
* The difference between the mean insertion and the sys_clk pin, which the
  fine code's alignment tolerance of section 5.4 loses where the chip aligns
  the code to that mean, was not measured.
