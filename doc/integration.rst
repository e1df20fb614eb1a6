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
beside it. It holds eight single-port SRAMs and about 71,000 cells, and is
configured over AXI4-Lite. Its function and registers are given in the
Troyes-DPLL specification and the Troyes-DPLL interface.

The figures below come from the routed layout views_dev (flow of commit
483de5b) and its sign-off slack run, unless a table names another run. The
release run will replace them. Timing figures are given at the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners.

2 Abstract
==========

2.1 Outline and keep-out
------------------------

The block is a LEF macro of class BLOCK, 2355.36 um wide and 1472.10 um
high, with its origin at the lower-left corner. The north-east corner from
x = 1766.40 um and y = 979.86 um to the die corner (588.96 x 492.24 um) is
a keep-out for the synthesizer's fractional-N PLL and belongs to the chip.
The block has no cell, wire or grid shape there, nor within 2.0 um of it.
The chip may place its PLL in the keep-out and route there on every layer.

2.2 Pins
--------

Every signal pin is a single rectangle on the die edge, 0.20 x 0.72 um on
Metal2 on the south edge and 0.72 x 0.20 um on Metal3 on the west and east
edges. The pins are given in the following table, with their position along
the edge (x for the south edge, y for the others).

=========================================== ======= ======= ==================
pins                                        edge    layer   position (um)
=========================================== ======= ======= ==================
``ref_clk[15:0]``                           west    Metal3  241.50 to 298.62
``ref_fine[95:0]``                          west    Metal3  303.66 to 493.50
``synth_status[7:0]``                       east    Metal3  386.82 to 428.82
``synth_channel``, ``synth_freq_word``,     east    Metal3  610.26 to 671.58
``synth_valid``
``alarm``, ``rst_n``, ``test_mode``,        south   Metal2  826.08 to 860.64
``scan_clk``, ``scan_en``
``cfg_clk_o``                               south   Metal2  907.68
AXI slave, ``cfg_rst_n``                    south   Metal2  829.92 to 1508.64
``sys_clk``                                 south   Metal2  1177.44
``scan_out[7:0]``                           south   Metal2  1181.28 to 1212.00
``scan_in[7:0]``                            south   Metal2  1522.08 to 1528.80
=========================================== ======= ======= ==================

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
TopMetal1 stripes that are the block's supply pins. The stripes are given
in the following table (x of the stripe centres from the block's origin).

====== =========== ======= ========================== ======= ================
net    layer       width   centres                    count   extent
====== =========== ======= ========================== ======= ================
VDD    TopMetal1   5.0 um  20.96 + 50k um, k = 0..46  47      y 3.6 to 1470.6
VSS    TopMetal1   5.0 um  45.96 + 50k um, k = 0..46  47      y 3.2 to 1471.1
====== =========== ======= ========================== ======= ================

The 12 stripes of each net that lie under the keep-out (x above 1766 um)
stop at y = 976.22 um. The chip's TopMetal2 grid connects to the stripes
by TopVia2.

The static IR drop was 0.048% (0.58 mV) at 74.1 mW on the typical corner's
workload, with an ideal supply at every point of every TopMetal1 stripe
(run 016, on the layout of run 015). The limit is 3% on each rail for the
whole path from the chip's supply to the block's cells, so the chip's own
drop to the stripes must be budgeted on top of the block's, within the same
3%. A chip grid that reaches the stripes at fewer points than the whole
stripe raises the block's share. The drop was not measured on views_dev.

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
the clock edge at the block's pin, as sign-off reads them on views_dev. A
mean is the latency of the register nearest the mean, midway between its
early and late arrival.

========================================= ========= ========= ========= ========
arrival                                   slow      typical   fast      mode
========================================= ========= ========= ========= ========
sys_clk at the registers (mean)           2.036     1.299     0.884     func
ref_clk[n] at the registers (mean)        2.007 to  1.262 to  0.858 to  func
                                          2.232     1.393     0.940
cfg_clk_o at its pin, from sys_clk        3.422     2.115     1.377     func
cfg_clk at its registers, from sys_clk    3.283     2.028     1.317     func
scan_clk at the registers (mean)          3.420     2.148     1.433     shift
cfg_clk_o at its pin, from scan_clk       3.075     1.922     1.271     shift
========================================= ========= ========= ========= ========

The timing models also carry a minimum and a maximum clock-tree path for
sys_clk and every ref_clk. For sys_clk they span the SRAM clock pins, which
the block's skew schedule clocks up to 1.0 ns early, and the cfg_clk
registers (0.94 to 3.22 ns at slow, nominal). A chip tree must be balanced
to the mean arrival above, not to either end of that range.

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

5.2 At the pins
---------------

The timing that the views give at the block's pins is given in the
following table, from the views of views_dev at an empty top with the
block's uncertainty (0.2 ns setup, 0.05 ns hold) and 5% derates. An input
must be stable over its window, counted from the capturing clock edge at
the pin. An output changes within its window after the launching edge.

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

The views read the AXI ports 0.11 to 0.29 ns worse than sign-off, since a
timing model cannot carry the clock reconvergence credit between cfg_clk_o
and the AXI registers (section 9).

Note that the windows of ``synth_status`` and ``ref_fine`` lie after the
edge at the pin, by the insertion of section 4.2. The Troyes-DPLL
specification (section 4.2) asks the fine code to be valid from 2.0 ns
before to 0.0 ns after the edge at the pins, while the constraints count
that window from the reference registers' mean clock. A code that changes
at the pin edge misses the block's hold at every corner, so the chip must
delay the code by the block's reference insertion or balance its ref_clk
tree to it. This is open (section 10).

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

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Their lengths are
given in the following table, from the stitch report of views_dev.

====== ======= ========= ================================= ==================
chain  flops   lockups   first register                    last register
====== ======= ========= ================================= ==================
0      1,019   5         ref_clk13 falling-edge sampler    sys_clk register
1      1,004   4         ref_clk4 fine-code register       sys_clk register
2      1,003   5         ref_clk6 ratio register           sys_clk register
3      1,004   4         ref_clk11 fine-code register      sys_clk register
4      1,004   4         ref_clk2 divider register         sys_clk register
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

A shift simulation through every chain passed on the layout of run 015
(run 016: 8,046 flops, 0 wrong bits). It was not run on views_dev.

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
build/signoff/NAME``). The views of views_dev are given in the following
table. None of them is committed.

=============================== ================ ==============================
file                            size (bytes)     content
=============================== ================ ==============================
``troyes_dpll.gds``             113,767,868      layout with the kit's cells
                                                 and SRAMs merged
``troyes_dpll.lef``             209,096          abstract (section 2)
``troyes_dpll.v``               12,872,882       routed netlist
``troyes_dpll_slow.lib``        1,055,159        timing model, func, slow
``troyes_dpll_typical.lib``     1,057,996        timing model, func, typical
``troyes_dpll_fast.lib``        1,057,013        timing model, func, fast
``troyes_dpll_slow.spef``       104,714,311      parasitics, slow (max RC)
``troyes_dpll_typical.spef``    104,714,311      parasitics, typical
``troyes_dpll_fast.spef``       104,714,311      parasitics, fast (min RC)
``troyes_dpll_func.sdc``        236,248          func constraints
``troyes_dpll_scan_shift.sdc``  105,305          scan shift constraints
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
  read them on views_dev, with reference pins on its registers, for timing
  the block flat.

The view check timed the views at an empty top in each corner and compared
every port's slack, the cfg_clk_o phase and the insertion with sign-off on
views_dev. The result is given in the following table, as the top's slack
less sign-off's once both count from the same clock edge (run 019).

================================= ================== ================== ==================
figure                            slow (ns)          typical (ns)       fast (ns)
================================= ================== ================== ==================
sys_clk and ref_clk ports         -0.006 to +0.014   -0.006 to +0.010   -0.007 to +0.008
AXI ports                         -0.289 to -0.280   -0.177 to -0.170   -0.114 to -0.111
cfg_clk_o phase                   -0.000             +0.003             +0.005
insertion, latest register        -0.001 to +0.006   +0.001 to +0.005   +0.003 to +0.006
================================= ================== ================== ==================

10 Not checked
==============

The following was not checked on views_dev or with its views.

* The whole sign-off, DRC, LVS, antenna, IR drop and power were not run on
  views_dev. The IR drop of section 3 and the shift simulation of section
  7.2 are of the layout of run 015. Equivalence and the gate-level
  simulations were not run on views_dev either.
* The abstract was not placed or routed to at a chip, nor compared with the
  GDS.
* No model of the scan shift mode was written. Shift timing at the chip
  rests on the scan_shift SDC.
* The resets and ``scan_in`` were left out of the view check in func. Sign-off
  records an input's own path only where it is the worst at its register, so
  only 2 of the 66 AXI inputs had a setup figure to compare.
* The scaled SPEF unit was read only by the place-and-route timer and the
  open timer.
* The fine-code window of the specification at the pins does not match the
  constraints (section 5.2), and the chip's timing of ``ref_fine`` is open.
* views_dev predates the clock gates of run 017 and the ECO stage of run 020,
  so the release views will differ.
