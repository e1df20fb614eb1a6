.. ============================================================================
.. plan.rst - Troyes-DPLL specification, floorplan and clocking
.. ============================================================================

======================================
Troyes-DPLL specification
======================================

1 Design
========

Troyes-DPLL is the time-shared digital PLL and holdover engine of a network
synchronizer. Sixteen reference inputs are divided, timestamped against a
48-bit time counter and qualified by a frequency monitor. Up to ten DPLL
channels each lock to one of them. One shared arithmetic datapath runs every
channel's second-order PI loop filter, its frequency-history averager and its
three-state holdover estimator in turn, and every channel update sends a
48-bit fractional frequency word to the output synthesizer beside the block.
Configuration comes over AXI4-Lite.

The block is one hardened level, ``troyes_dpll``, in IHP SG13G2, closed at
133 MHz at the slow corner with a written clock-skew schedule. It holds about
55,000 synthesized cells and eight single-port SRAMs (section 12).

The channel count is the RTL parameter ``CHANNELS`` (4 to 10, even). It is
set once from the first synthesis, as section 12 records.

2 Frame and update rate
=======================

All channel work is scheduled in frames of ``96 x CHANNELS + 256`` sys_clk
cycles. Channel c owns slot cycles ``96c`` to ``96c + 95`` of every frame, in
channel order. The last 256 cycles are the monitor window, in which input n
owns window cycles ``16n`` to ``16n + 15``. Every enabled channel is updated
exactly once per frame.

The first frame starts in cycle 0, the first sys_clk cycle after the sys_clk
reset is released. The reset synchronizer has two stages, so cycle 0 begins
at the second rising edge of sys_clk at which ``rst_n`` is sampled high. The time counter reads 0 in cycle 0, so slot
cycle 0 of channel c in frame f is cycle ``f x FRAME + 96c``.

The frame length and update rate at the accepted channel counts are given in
the following table, with sys_clk at 133 MHz.

======== ============= ============ ==============
CHANNELS cells        without buffers
                      and ties
======== ============ ==============
4        57,651       53,545
6        58,564       54,644
8        60,023       55,859
10       60,595       56,354
======== ============ ==============

No value comes near 30,000, because the channels share one datapath and
keep their state in memory, so the count hardly moves with CHANNELS. The
planned size is therefore corrected to about 55,000 cells, and CHANNELS stays
at 8 with the function unchanged. The outline follows from this size at 52% utilization (section 10).
