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
beside it. It holds eight single-port SRAMs and about 69,000 cells, and is
configured over AXI4-Lite. Its function and registers are given in the
Troyes-DPLL specification and the Troyes-DPLL interface.

The figures below come from run 026 (commit 8f42520), the routed layout
that ``make signoff`` built from a clean checkout of that commit, and from
its whole sign-off run, which passed, unless a table names another run.
Timing figures are given at the slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C) corners.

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

2.2 Pins
--------

Every signal pin is a single rectangle on the die edge, 0.20 x 0.72 um on
Metal2 on the south edge and 0.72 x 0.20 um on Metal3 on the west and east
edges. The pins of run 026 (commit 8f42520) are given in the following
table, with their position along the edge (x for the south edge, y for the
others).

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
TopMetal1 stripes that are the block's supply pins. The stripes of run 026
(commit 8f42520) are given in the following table (x of the stripe centres
from the block's origin).

====== =========== ======= ========================== ======= ================
net    layer       width   centres                    count   extent
====== =========== ======= ========================== ======= ================
VDD    TopMetal1   5.0 um  20.96 + 50k um, k = 0..46  47      y 3.6 to 1455.5
VSS    TopMetal1   5.0 um  45.96 + 50k um, k = 0..45  46      y 3.2 to 1455.9
====== =========== ======= ========================== ======= ================

The 12 stripes of each net that lie under the keep-out or at its edge
(x above 1745 um) stop at y = 964.88 um. The chip's TopMetal2 grid connects
to the stripes by TopVia2.

The static IR drop of run 026 was 0.061% (0.74 mV on VSS, 0.70 mV on VDD)
at 50.5 mW on the typical corner's workload, with an ideal supply on each
of the 47 VDD and 46 VSS pin shapes. The limit is 3% on each rail for the
whole path from the chip's supply to the block's cells, so the chip's own
drop to the stripes must be budgeted on top of the block's, within the same
3%. A chip grid that reaches the stripes at fewer points than the whole
stripe raises the block's share. Of the 50.5 mW, the clock network takes
24.8 mW, the sequential cells 22.4 mW and the SRAMs 0.3 mW. Both figures
are estimates, since they rest on the typical corner alone and on activity
from a simulation without cell delays, which leaves glitch power out.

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
the clock edge at the block's pin, as the sign-off run of run 026 (commit
8f42520) reads them. A mean is the latency of the register nearest the
mean, midway between its early and late arrival.

========================================= ========= ========= ========= ========
arrival                                   slow      typical   fast      mode
========================================= ========= ========= ========= ========
sys_clk at the registers (mean)           1.935     1.224     0.817     func
ref_clk[n] at the registers (mean)        1.831 to  1.145 to  0.757 to  func
                                          2.023     1.263     0.851
cfg_clk_o at its pin, from sys_clk        2.774     1.729     1.135     func
cfg_clk at its registers, from sys_clk    2.592     1.613     1.056     func
scan_clk at the registers (mean)          3.965     2.467     1.613     shift
cfg_clk_o at its pin, from scan_clk       3.900     2.410     1.559     shift
========================================= ========= ========= ========= ========

The timing models also carry a minimum and a maximum clock-tree path for
sys_clk and every ref_clk. For sys_clk they take in the sinks that the
block's skew schedule clocks up to 1.0 ns early, and run from 1.01 to
2.57 ns at slow (nominal, at an input slew of 0.1 ns). A chip tree must be
balanced to the mean arrival above, not to either end of that range.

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

The worst port slacks of the func mode in the sign-off run of run 026
(commit 8f42520) are given in the following table, in ns against the
budgets of section 5.1. The resets are timed against their one-period
bound alone, with no hold check.

===================== ======== ======== ======== ======== ======== ========
ports                 slow,    slow,    typical, typical, fast,    fast,
                      setup    hold     setup    hold     setup    hold
===================== ======== ======== ======== ======== ======== ========
``s_axi_*`` inputs    +5.276   +0.661   +6.050   +0.382   +6.490   +0.238
``s_axi_*`` outputs   +5.952   +0.718   +6.480   +0.424   +6.772   +0.254
``synth_*`` outputs   +3.043   +0.595   +3.726   +0.359   +4.112   +0.230
``synth_status``      +2.566   +0.714   +3.273   +0.418   +3.661   +0.249
``alarm``             +2.485   +0.786   +2.907   +0.431   +3.138   +0.252
``ref_fine``          +0.296   +0.361   +0.862   +0.201   +1.188   +0.116
``scan_in``           +1.786   +0.532   +2.105   +0.308   +2.276   +0.192
``scan_out``          +0.971   +0.848   +2.048   +0.488   +2.665   +0.296
``rst_n``             +3.459            +5.001            +5.866
``cfg_rst_n``         +3.693            +5.162            +5.976
===================== ======== ======== ======== ======== ======== ========

Sign-off records an input's own path only where it is the worst at its
register. Of the 73 AXI inputs, 2 have a setup figure and 66 a hold figure
in func, and 4 of the 8 ``scan_in`` pins have a hold figure. The least
margin is on ``ref_fine`` (setup at slow, hold at fast).

In scan shift every port meets its budget with more than 8.6 ns of setup
slack. The worst hold slacks in that mode are given in the following table,
in ns, from the same run.

===================== ======== ======== ========
ports                 slow     typical  fast
===================== ======== ======== ========
``s_axi_*`` inputs    +0.391   +0.234   +0.160
``s_axi_*`` outputs   +0.721   +0.412   +0.230
``synth_*`` outputs   +0.680   +0.413   +0.264
``synth_status``      +0.418   +0.235   +0.132
``alarm``             +0.871   +0.485   +0.286
``ref_fine``          +0.489   +0.292   +0.164
``scan_in``           +0.602   +0.334   +0.166
``scan_out``          +0.933   +0.542   +0.330
===================== ======== ======== ========

5.3 At the pins
---------------

The timing that the views give at the block's pins is given in the
following table. It comes from the view check of run 019, on the views of
layout views_dev at an empty top with the block's uncertainty (0.2 ns
setup, 0.05 ns hold) and 5% derates. The views of run 026 passed the same
check (section 9), but their windows were not tabulated here. views_dev predates the clock gates and the ECO stage, and its sys_clk
insertion at slow was 0.10 ns later than that of run 026 (section 4.2), so
these windows show the form of the timing at the pins and not the figures
of run 026. An input must be stable over its window, counted from the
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

The views of run 026 read the AXI ports 0.09 to 0.22 ns worse than
sign-off, since a timing model cannot carry the clock reconvergence credit
between cfg_clk_o and the AXI registers (section 9).

Note that the windows of ``synth_status`` and ``ref_fine`` lie after the
edge at the pin, by about the insertion of section 4.2. Every port budget of
the block, the fine code's included, counts from the mean clock arrival at
its port registers, so the chip must balance its own ref_clk and sys_clk
trees to the block's insertion of section 4.2, or delay the inputs by it.
A code that changes at the pin edge with no such balance misses the
block's hold at every corner.

6 Resets
========

``rst_n`` resets the sys_clk domain and ``cfg_rst_n`` the cfg_clk domain,
both active low. Each is synchronized in its own domain on assertion and on
release, and must be held low for at least four sys_clk cycles with sys_clk
running. The first frame starts at the second rising edge of sys_clk at
which ``rst_n`` is sampled high. What each reset does at the ports is given
in the following table.

=================== ============================================================
event               ports
=================== ============================================================
``rst_n`` alone     ``synth_valid`` and the AXI ready outputs are low. A gains
                    access accepted before the reset is answered with SLVERR.
                    cfg_clk_o keeps running, and the configuration registers
                    and ``u_gains`` keep their contents.
``cfg_rst_n`` alone The AXI slave is idle with its ready outputs low, and
                    every channel and input is disabled. The sys_clk logic
                    and cfg_clk_o keep running.
both                As both of the above. cfg_clk_o stops low at the third
                    sys_clk edge after the later assertion and restarts after
                    release.
input disabled      That input is not qualified, and the channels that use it
                    switch or enter holdover.
=================== ============================================================

After any reset the first AXI access is accepted in the first cfg_clk cycle
in which the cfg_clk copy of the sys_clk reset is released, and at the
earliest in the second cfg_clk cycle after ``cfg_rst_n`` is released. While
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
                                  carries it. Every scan flop shifts and the
                                  16 clock gates are held open. The SRAMs'
                                  ``A_MEN`` is held at 0, the reset
                                  synchronizers pass the port resets through
                                  and the input-disable terms are masked.
=========== =========== ========= ============================================

In scan shift ``rst_n`` and ``cfg_rst_n`` must be held at 1.

7.2 Chains
----------

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Their lengths in
run 026 (commit 8f42520) are given in the following table, from its stitch
report.

====== ======= ========= ================================= ==================
chain  flops   lockups   first register                    last register
====== ======= ========= ================================= ==================
0      1,019   5         ref_clk0 falling-edge sampler     sys_clk register
1      1,004   4         ref_clk14 count register          sys_clk register
2      1,003   5         ref_clk1 ratio register           sys_clk register
3      1,004   4         ref_clk7 count register           sys_clk register
4      1,004   4         ref_clk13 divider register        sys_clk register
5      1,003   1         cfg_clk register                  sys_clk register
6      1,004   1         cfg_clk register                  sys_clk register
7      1,005   1         cfg_clk register                  sys_clk register
====== ======= ========= ================================= ==================

The 8,046 flops take 1,019 shift cycles, 40.8 us at 25 MHz. Chain 0 starts
with the falling-edge samplers, since a falling-edge flop behind a rising
one would take the same bit. A lockup latch (``sg13g2_dllrq_1``,
transparent while its sending root's clock is low, reset tied high) stands
wherever a chain passes from one clock root to another, 25 in all. Every
chain ends on a sys_clk register that is not a synchronizer's first stage.

A shift simulation through every chain of the routed netlist of run 026
passed (8,046 flops, random and alternating patterns, 0 wrong bits), and so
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

9 Hand-off views
================

The views are built by ``make views gds`` into ``BUILD_DIR/views`` from the
routed layout, and checked by ``make view-check`` against a sign-off run of
the same layout named by ``VIEW_SIGNOFF`` (``signoff run
signoff/troyes_dpll.toml -D build=BUILD_DIR --only slack --out
build/signoff/NAME``). The views of run 026 (commit 8f42520), which
``make signoff`` built, are given in the following table. None of them is
committed.

=============================== ================ ==============================
file                            size (bytes)     content
=============================== ================ ==============================
``troyes_dpll.gds``             112,572,540      layout with the kit's cells
                                                 and SRAMs merged
``troyes_dpll.lef``             196,019          abstract (section 2)
``troyes_dpll.v``               12,332,186       routed netlist
``troyes_dpll_slow.lib``        1,055,585        timing model, func, slow
``troyes_dpll_typical.lib``     1,071,177        timing model, func, typical
``troyes_dpll_fast.lib``        1,070,347        timing model, func, fast
``troyes_dpll_slow.spef``       102,274,320      parasitics, slow (max RC)
``troyes_dpll_typical.spef``    102,274,320      parasitics, typical
``troyes_dpll_fast.spef``       102,274,320      parasitics, fast (min RC)
``troyes_dpll_func.sdc``        234,158          func constraints
``troyes_dpll_scan_shift.sdc``  1,140,960        scan shift constraints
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
  read them on run 026, with reference pins on its registers, for timing
  the block flat.

The view check is not part of ``make signoff``. ``make view-check`` ran on
the views of run 026 after it, timed them at an empty top in each corner
and compared every port's slack, the cfg_clk_o phase and the insertion with
the sign-off run of run 026. It passed with no miss. Its result is given in
the following table, as the top's slack less sign-off's once both count
from the same clock edge.

================================= ================== ================== ==================
figure                            slow (ns)          typical (ns)       fast (ns)
================================= ================== ================== ==================
sys_clk and ref_clk ports         -0.007 to +0.010   -0.007 to +0.007   -0.005 to +0.005
AXI ports                         -0.222 to -0.213   -0.137 to -0.131   -0.088 to -0.085
cfg_clk_o phase                   -0.000             +0.003             +0.004
insertion, latest register        -0.001 to +0.001   -0.001 to +0.003   +0.000 to +0.004
================================= ================== ================== ==================

10 Not checked
==============

The whole sign-off ran on run 026 and passed, and its release bars passed
on the same layout (run 027), with DRC on the main rules
(the kit's extra rules and density were not run), LVS, antenna, IR drop,
power, equivalence and the gate-level simulations, and the project's
schedule, utilization, shift and reset checks passed on the same layout.
The following was not checked.

* The windows at the pins of section 5.3 are of the views of views_dev
  (run 019), which predate the clock gates of run 017 and the ECO stage of
  run 020. The views of run 026 passed the view check, whose comparison is
  in section 9.
* DRC and LVS treat the SRAMs as black boxes, and the abstract was not
  placed or routed to at a chip, nor compared with the GDS.
* No model of the scan shift mode was written. Shift timing at the chip
  rests on the scan_shift SDC.
* Sign-off records an input's own path only where it is the worst at its
  register, so only 2 of the 73 AXI inputs have a func setup figure
  (section 5.2). In run 019 the resets and ``scan_in`` were left out of the
  view check in func.
* The scaled SPEF unit was read only by the place-and-route timer and the
  open timer.
* The fine-code window of the specification at the pins does not match the
  constraints (section 5.3), and the chip's timing of ``ref_fine`` is open.
