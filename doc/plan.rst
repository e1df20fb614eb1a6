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
CHANNELS frame cycles  frame (us)   update rate
======== ============= ============ ==============
4        640           4.81         207.8 kHz
6        832           6.26         159.9 kHz
8        1,024         7.70         129.9 kHz
10       1,216         9.14         109.4 kHz
======== ============= ============ ==============

3 Ports
=======

The ports are listed in doc/interface.rst with their timing. Every port with
a budget is registered next to its pin. The pin edges are given in section
10.

4 Time base and reference timestamps
====================================

4.1 Time counter
----------------

The time counter is 48 bits wide in fine units of 1/64 sys_clk period
(117.5 ps at 133 MHz). It is cleared by the sys_clk reset and adds 64 in
every cycle, so bits 5:0 are always zero and bits 47:6 count cycles. It wraps
after 2^42 cycles (9.2 hours). All time differences are taken modulo 2^48.

4.2 Pre-divider and fine code
-----------------------------

Each input n has a pre-divider in its own clock domain. After the reference
domain leaves reset, it counts rising edges of ``ref_clk[n]``. The domain
leaves reset at the second rising edge of ``ref_clk[n]`` after the enable
reaches the sys_clk side, which is the sys_clk cycle after the REF_ENABLE
write or after the release of the sys_clk reset with the input enabled, and
the third edge is the first counted. The R-th
counted edge is the first divided edge, and every R-th edge after it is
another, where R is ``REF_RATIO[n]`` (a value of 0 acts as 1). The divider
compares against R - 1 held in a sys_clk register, which loads only while
the input is disabled, and so also throughout the sys_clk reset. The
reference domain is held in reset then, and it leaves reset two ref_clk
edges after the enable at the earliest, so it reads a static value. A
write of ``REF_RATIO`` while the input is enabled takes effect at the next
enable or after the sys_clk reset.

``ref_fine[6n+5:6n]`` is the interpolator's code for the rising edge of
``ref_clk[n]`` at which it is sampled. It gives the position of that edge
within the sys_clk cycle in which it falls, in 64 steps from the sys_clk
rising edge at the block's pin. The code must be valid from 2.0 ns before
that edge to the edge, counted like every port budget from the mean clock
arrival at the port registers (section 9). The code of every divided
edge is captured and held in ``ref_clk[n]`` registers until the next divided
edge, with an edge count that adds one for every divided edge (16 bits,
wrapping).

The timestamp of a divided edge that falls in cycle k with fine code f is
``64k + f``.

4.3 Crossing into sys_clk
-------------------------

Each divided edge inverts a toggle register in ``ref_clk[n]``. The toggle is
sampled by two first-stage registers, one on the rising and one on the
falling edge of sys_clk, each followed by its own synchronizer stage. The
fine code chooses the sample by windows of 32 codes. With s the value of
``FINE_SPLIT`` (a value above 32 acts as 32), the codes are used as given in
the following table.

============ =================== ===============================================
codes        sample              edge that takes the toggle
============ =================== ===============================================
below s      falling edge        the falling edge of cycle k, a cycle early, so
                                 the change is taken one register later
s to s + 31  rising edge         the rising edge that ends cycle k
from s + 32  falling edge        the falling edge of cycle k + 1
============ =================== ===============================================

The toggle reaches the samplers 0 to 1.6 ns after the reference edge
(section 9). The 32 codes of one window span 3.75 ns, so their toggles
arrive over 5.35 ns of the 7.5 ns cycle, which leaves 2.15 ns to share
between the two edges of the chosen sampler around them. The reset value
of ``FINE_SPLIT``, 9, shares it most evenly, with the margins given in the
following table, in ns after the sys_clk rising edge at the block's pin.

============ ========= ================ =================== ==================
codes        sampler   toggle arrival   edge before, margin edge after, margin
============ ========= ================ =================== ==================
0 to 8       falling   0.00 to 2.66     -3.75, 3.75         3.75, 1.09
9 to 40      rising    1.05 to 6.41     0.00, 1.05          7.50, 1.09
41 to 63     falling   4.80 to 9.10     3.75, 1.05          11.25, 2.15
============ ========= ================ =================== ==================

Every code thus keeps at least 1.05 ns from its sampler's edges, and the
coarse cycle k is never taken one cycle off while the code's step 0 lies
within 1.05 ns of the sys_clk edge at the pin, as the toggle window counts
it. That is the alignment of the interpolator against the block's sys_clk
that the chip must hold. The window is timed with both clock trees'
insertion and with the samplers' setup and hold, so the routed toggle
paths give the layout's own figure: on release 1.5's layout step 0 may lie
from 1.203 ns before to 1.280 ns after the sys_clk edge at the pin at every
corner (``make measure-fine-margin``, run 057). ``FINE_SPLIT`` is a register so that the windows can
follow a measured offset of the code, each step moving them by 117 ps.

Every chosen change shows in cycle ``k + 2``. The detector then forms the
timestamp from that cycle, and loads the timestamp and the held edge count
together into its output registers. For every fine code these registers
hold the new values from cycle ``k + 4`` on. A snapshot taken in cycle S
therefore holds every divided edge with ``k <= S - 4``. A channel takes
its snapshot in slot cycle 0, and the monitor takes its own in turn cycle 0.

There is no acknowledge. The held code and count are read at least three
cycles after the edge and stay stable for one divided period, so the divided
period must be at least 6 sys_clk periods (45 ns, 384 fine units). At
156.25 MHz this is a ratio of 8 or more. The frequency monitor flags an input
whose divided period is shorter (section 5.5).

While an input is disabled, its reference domain is held in reset and the
detector's sys_clk registers (samples, timestamp and count) are cleared, so a
reset of the toggle is never taken as an edge.

5 Channel update
================

5.1 Number formats
------------------

Every frequency is an offset from nominal, positive for a faster clock. A
reference (1 + y) times its nominal frequency has the divided period
PN / (1 + y) and the offset y x 2^48 FW units, and a synthesizer that
multiplies its nominal frequency by (1 + FW x 2^-48) follows the word. I, FW,
f, D and the holdover words take this sign, and d is positive while the
reference's frequency rises. The phase error e and the time error p are
positive while the reference leads the output, that is for an edge that comes
before its prediction. The words of releases 1.0 to 1.4, whose prediction
is PN (1 + FW x 2^-48), carry the opposite sign.

The following table gives the formats of the values that the datapath holds
in release 1.5. Signed values are two's complement. ``sat(x, n)`` clamps x
to the signed n-bit range, ``clamp(x, L)`` clamps x to ``[-L, +L]``, and
``>>>`` is an arithmetic shift right (rounding toward minus infinity). An
update interval is the frame of section 2 (7.70 us at eight channels), and a
step is 2^15 update intervals of one channel (0.252 s at eight channels).

=========== ======== ========================================================
value       width    unit and meaning
=========== ======== ========================================================
ts, E       48       fine units (T/64), modulo 2^48
fine_E      32       fraction of E, 2^-32 fine units, unsigned
PN, Pc      48       divided period in fine units, unsigned; PN below
                     2^46 - 2^37, so that Pc stays below 2^46 at every word
fine_Pc     32       fraction of Pc, 2^-32 fine units, unsigned
e           24       phase error ``Ep - ts`` in fine units from the whole
                     part of Ep, saturated
KP, KI      24       loop gains, signed integers, FW units per fine unit
I, FW       48       fractional frequency offset, 2^-48 per LSB (FW units)
ILIM, FWLIM 48       positive limits of I and FW
fw16        24       ``sat(FW >>> 16, 24)``, 2^-32 per LSB (+-1,953 ppm)
X2, B       24       x^2 and x^2 (1 - x) of section 5.3, 2^-40 per LSB,
                     unsigned, below 2^23
p           48       time error of the output against the reference since
                     the last observed edge (reference phase less output
                     phase), FW units x update intervals, scaled by A / 2^16
D           48       ``sat(f - u, 48)``, FW units, the estimated frequency
                     less the word sent
f           48       estimated frequency offset of the reference, FW units
fine        32       fraction of f, 2^-32 FW units, unsigned (the word's
                     bits 47:32 are 0)
d           48       estimated drift, 2^-32 FW units per update interval
                     (1.07 x 10^-19 per second at eight channels, range
                     +-2^15 FW units per update, +-1.5 x 10^-5 per second)
fine_d      24       fraction of d, 2^-56 FW units per update, unsigned
step        16       update count within the channel's step, and in bit 15
                     the wait for the first tracking update after INIT
P00         48       var(p) / 2^32, so sqrt(P00) is a standard deviation of
                     ``p >>> 16``
P01, P02    48       cov(p, f) / 2^16, and cov(p, d) with d taken in FW
                     units per update
P11         48       var(f), FW units squared
fine11      24       fraction of P11, 2^-24 FW units squared, unsigned
P12         48       cov(f, d), 2^-16 FW units squared per update
fine12      24       fraction of P12, 2^-40 FW units squared per update,
                     unsigned
P22         48       var(d), 2^-30 FW units squared per update squared
fine22      48       fraction of P22, 2^-78 FW units squared per update
                     squared, unsigned
A           24       D / 2^16 to p per update, Q8.16
A2          24       ``min((A * A) >>> 16, 2^23 - 1)``, Q8.16, formed in the
                     slot from the A of the same update
Q0          32       process noise of P00 per prediction-only or HOLD
                     update, unsigned, P00 units
Q1          32       process noise of f per step, unsigned, P11 units
Q2          32       process noise of d per step, unsigned, 2^-42 FW units
                     squared per update squared (2^-12 P22 units)
R           32       FW measurement noise, unsigned, FW units squared, at
                     least 64
K1          24       P11' / S, Q0.23
K2          48       P12' / S in 2^-61 per update (P12 / S x 2^45)
v           48       ``FW - f'`` in 2^-8 FW units, saturated
AVG_ACC     55       sum of FW over the current averaging interval
HSUM        55       sum of the 128 history samples
=========== ======== ========================================================

5.2 Reference selection and modes
---------------------------------

Each channel has a primary and a secondary input, an automatic-switch
enable, a forced-holdover bit and a holdover source, all in
``CHAN_CFG[c]``. In slot cycle 0 the sequencer chooses the active input:

#. none, if forced holdover is set;
#. the primary, if it is qualified;
#. the secondary, if automatic switching is on and it is qualified;
#. otherwise none.

The choice is revertive: the primary is taken again as soon as it is
qualified. A channel is in one of three modes, held in its state word.

====== ===== ================================================================
mode   code  meaning
====== ===== ================================================================
INIT   0     initial state is being written, no output
LOCK   1     tracking the active input
HOLD   2     no active input, the frequency word comes from holdover
====== ===== ================================================================

A channel enters INIT when the sys_clk reset is released while it is
enabled, and whenever its enable bit rises. INIT lasts two updates, in which
the channel's slots write its initial words (section 6.2) and send nothing.
The channel then enters HOLD with every estimate zero, so its first output is
the nominal frequency (FW = 0), and it changes mode at each update as
follows.

* With no active input, a channel in LOCK enters HOLD. A channel in HOLD
  stays there.
* With an active input that differs from the stored one, or while in HOLD,
  the update is a phase build-out: E and the stored edge count are loaded
  from the snapshot of the active input, the stored input becomes the active
  one, and the mode becomes LOCK. FW and I are kept, so the phase step
  between the references never reaches the frequency word.
* In LOCK with the same active input, the update is a tracking update if the
  snapshot's edge count differs from the stored one (a new edge), and a
  prediction-only update otherwise.

A disabled channel is not updated, sends nothing and keeps its memory words.

5.3 Tracking update
-------------------

With m the number of new divided edges (``cnt - LASTCNT`` modulo 2^16), a
tracking update computes the following, in this order. Sums of 48-bit
values wrap modulo 2^48 where the table in 5.1 says modulo, and saturate
with ``sat(x, 48)`` elsewhere.

.. code-block:: text

   # corrected period PN (1 - x + x^2 - x^3), with x = fw16 x 2^-32
   X2   = (fw16 * fw16) >>> 24
   B    = X2 - ((X2 * fw16) >>> 32)
   PH   = PN[46:23]                      PL = {0, PN[22:0]}
   W    = PN + ((PH * B) >>> 17) + ((PL * B) >>> 40)
            - ((PH * fw16) >>> 9) - ((PL * fw16) >>> 32)
   F    = ((PH * B)[16:0] << 15) + (PL * B)[39:8]
            - ((PH * fw16)[8:0] << 23) - (PL * fw16)[31:0]
   Pc   = sat(W + (F >>> 32), 48)        fine_Pc = F[31:0]

   # predicted edge and phase error
   CH   = Pc[46:23]                      CL = {0, Pc[22:0]}
   FH   = {0, fine_Pc[31:9]}             FL = fine_Pc[8:0]
   G    = fine_E + ((m * FH) << 9) + (m * FL)
   Ep   = E + ((m * CH) << 23) + (m * CL) + (G >>> 32)     (modulo 2^48)
   e    = sat(signed48(Ep - ts), 24)

   # PI loop filter
   I    = clamp(I + KI * e, ILIM)
   FW   = clamp(I + KP * e, FWLIM)
   E    = Ep                             fine_E = G[31:0]
   LASTCNT = cnt

fw16 is taken from FW before this update. Pc with its fraction fine_Pc is
the period of a reference at the offset x, ``PN / (1 + x)``, taken to the
term in x^3. X2 is x^2 and B is x^2 (1 - x), both in 2^-40 units. W and F
split each product of PH and PL into a high part, summed in whole fine
units, and a low field, summed in 2^-32 fine units, so the pair differs from
``PN (1 - x + B x 2^-40)`` only by the floor of ``(PL * B) >>> 8``. Ep with
G is ``E + m x Pc`` exactly, and fine_E carries its fraction to the next
update. e is taken from the whole part of Ep, that is from Ep floored,
against a timestamp in whole fine units. A build-out loads E from the
snapshot and clears fine_E, and INIT writes both as 0.

A positive word shortens Pc, and an edge that comes early gives a positive
e, so positive KP and KI close a negative feedback loop that settles at
``FW = y x 2^48`` for a reference (1 + y) times nominal.

Pc is the period ``PN / (1 + x')`` of an offset x' close to x. The term left
out, ``x^4 / (1 + x)``, the floors of X2 and of ``X2 * fw16`` (each below
one LSB of 2^-40) and the floor of ``(PL * B) >>> 8`` (below 2^-32 fine
units) give, to first order,

.. code-block:: text

   x' - x = (1 + x) x^4 - (1 + x)^2 g 2^-40 + (1 + x)^2 r / PN

with ``-(1 - x) < g < 1`` and ``0 <= r < 2^-32``. Over the range of fw16
(``|x| < 2^-9``) and for PN from 384 fine units, the shortest divided period
that the frequency monitor accepts (section 5.7), up to 2^46 - 2^37, the three
terms contribute at most 0.063, 0.004 and 0.003 x 2^-32, so

.. code-block:: text

   -0.004 x 2^-32  <  x' - x  <  0.07 x 2^-32

Over all 2^24 values of fw16 the largest offset is 0.068 x 2^-32 at
PN = 384 (fw16 = 8,384,513) and 0.069 x 2^-32 at PN = 392, the largest for
PN from 384 to 520 (``test_prediction_follows_the_period_over_fw16`` checks
every value at four PN).

In LOCK the loop settles where the mean of Pc over the edges equals the
measured period ``PN / (1 + y)``, so the mean of x' is y. The 16 bits of FW
below fw16 never reach the prediction and add between 0 and 2^-32 to the
word. The settled mean word therefore lies within

.. code-block:: text

   -0.07 x 2^-32  <  mean(FW) x 2^-48 - y  <  1.004 x 2^-32

that is within 1.07 x 2^-32 (2.5 x 10^-10) of y. A mean over a window of N
tracking updates, each m edges after the last, also carries the window's
phase drift. The predictions of the window sum to the change of Ep across
it, and Ep less the true time of its edge differs from e by less than one
fine unit, so the window's mean moves by less than
``(|De| + 2) (1 + y)^2 / (N x m x PN)``, where De is the change of e across
the window.

The following table gives the mean word of the last N tracking updates,
less y, in units of 2^-32, with KP = 8,388,607, KI = 81,919 and timestamps floored to
whole fine units. The timestamp loop runs 60,000 updates of the tracking
update alone (``test_word_settles_within_the_bound``), and the runs at eight
channels take 3,000 edges in the reference model
(``test_word_settles_at_the_reference_offset``).

============= =========== ======== ======= ======= =========== ===========
source        PN          m        N       y (ppm) mean - y    bound
============= =========== ======== ======= ======= =========== ===========
timestamps    1,310,720   1        50,000  20      0.44        -0.20, 1.14
timestamps    1,310,720   1        50,000  1,900   0.53        -0.20, 1.14
timestamps    1,310,720   1        50,000  -1,900  0.09        -0.20, 1.14
timestamps    819,200     1        50,000  20      0.45        -0.28, 1.21
timestamps    819,200     1        50,000  1,900   0.53        -0.28, 1.22
timestamps    819,200     1        50,000  -1,900  0.10        -0.28, 1.21
timestamps    384         170      50,000  20      0.46        -2.70, 3.64
timestamps    384         170      50,000  -20     0.51        -2.70, 3.64
model runs    1,310,720   1        1,000   20      0.34        -6.62, 7.56
model runs    1,310,720   1        1,000   1,900   0.13        -6.65, 7.58
model runs    1,310,720   1        1,000   -1,900  0.67        -6.60, 7.53
============= =========== ======== ======= ======= =========== ===========

The gains act once per tracking update, that is once per reference sample,
whatever m is: a reference slower than the update rate gives one sample per
edge, and a faster one gives one sample per update. The user's gain
calculation must use that sample rate.

A prediction-only update and a build-out update change nothing in this
section except what 5.2 states, run only the estimator's prediction (with
its time-error terms in a prediction-only update), and send FW again.

5.4 Holdover estimator
----------------------

The estimator serves an oscillator whose drift lies between an aging of
1 x 10^-11 per day (1.16 x 10^-16 per second) and a thermal ramp of
1 x 10^-8 per second, tracked from references of 1 Hz up to one edge in
every update. Its state (p, and f and d with their fine words) and the
upper triangle of its covariance with the fine words of P11, P12 and P22
are held in ``u_estimator``. While a reference is
tracked, f and d estimate its frequency offset and drift from the FW of each
tracking update, and in HOLD they carry the estimate on. p is the time error
of the output against the reference, counted from the last observed edge.
It is written as 0, with P00, P01 and P02, in every tracking and build-out
update, and is predicted in every prediction-only and HOLD update, so that a
holdover starts from the error accrued since the last edge. FW is a
measurement of f alone and carries no information about p, so no gain for p
is computed.

Release 1.4 changes the 1.2 estimator as follows.

* P11, P12 and P22 gain fine words of 24, 24 and 48 bits below their LSBs,
  d gains a fine word of 24 bits, and K2 is a 48-bit word in steps of 2^-61
  per update. Each fine word is summed with a carry into its word, as f's
  fine word is, so that the covariance and the drift gain keep falling with
  the tracking time far below the words' LSBs. Without drift noise they
  stop after some 20,000 edges at 1 Hz (see the limits below).
* Q2 is given in steps of 2^-42 FW units squared per update squared, 2^12
  finer than in 1.2, so that the drift noise of a 1 Hz case is a nonzero
  word.
* A2 is formed in every update from the A read in the same slot, so that no
  update uses an A with the A2 of another. The A2 gains word has no effect.

The fine words were chosen over a shared exponent of the (f, d) block by the
numbers of the case that release 1.2 fails (1 Hz edges at eight channels,
FW noise of 10^-12 with R matched to it, the smallest drift, Q1 = Q2 = 0,
20,000 edges). At its end the floating-point reference holds P11 = 15.8,
P12 = 6.0 x 10^-4 and P22 = 7.6 x 10^-9 in stored units, and K2 is
1.15 x 10^-13 per update (2^-43). Under one exponent P11 and P22, 2^31
apart, would leave P22 at most 16 bits of a 48-bit word, and R, Q1 and Q2
would each need a shift by the exponent ahead of the accumulators. The fine
words keep the 1.2 words and their units and extend each sum by a second
accumulation with a carry, which the datapath already performs for f. They
cost two estimator words (13 of the channel's 16), 11 products and 28
accumulations more per slot and a 72-bit normaliser, and the longest chain
grows from 59 to 67 cycles of the 96 (section 6.2). P22
needs a whole word below its LSB, because it falls to 2^-27 LSB in that
case and must keep some 16 bits there. K2 needs 24 more bits, because 1.2's
step of 2^-37 floors the drift gain to 0 from about the 2,500th edge, and
d needs its fine word because each correction then moves d by less than
one LSB (without it d strays by 3.8 times the drift over the last 2,000
edges, ``test_noisy_case_needs_the_fine_word_of_d``).

The saturations are taken on a word and its fine word as one value, so a
fine word is all ones where its word saturates at the top and 0 at the
bottom. ``pos(x) = min(max(x, 0), 2^47 - 1)`` saturates a diagonal entry,
and ``sat80`` saturates the 80-bit value ``F = f x 2^32 + fine``. The wide values are ``P11x = P11 x 2^24 +
fine11``, ``P12x = P12 x 2^24 + fine12``, ``P22x = P22 x 2^48 + fine22``
and ``dx = d x 2^24 + fine_d``. A 48-bit signed operand X enters the
multipliers as ``XH = X[47:24]`` (signed) and ``XL = X[23:1]`` (unsigned,
zero-extended to 24 bits), so that ``X = XH * 2^24 + XL * 2 + X[0]``. A
72-bit value Z (P11x or P12x) enters as ``ZH = Z[71:48]`` (signed),
``ZM = Z[47:25]`` and ``ZF = Z[24:2]``, so that ZH and ZM are the XH and XL
of the word itself. Each product is floored on its own,
and the sum of the products is exact and is saturated once.

Every update in LOCK and HOLD predicts f, d and the step from the values
stored at the update's start. The covariance of (f, d) changes only in the
update that closes a step:

.. code-block:: text

   F'    = sat80(F + d)           two words: fine + d[31:0] gives fine' and
                                  a carry, f + (d >>> 32) + carry gives f';
                                  if that saturates, fine' = all ones (f' > 0)
                                  or 0 (f' < 0)
   d'    = d                      fine_d' = fine_d (does not reach f)
   STEP  = (step == 2^15 - 1)     step' = (step + 1) modulo 2^15, or
                                  step' = step while step[15] is set and
                                  the update is not a tracking update

   Q2H   = Q2[31:24]              Q2L = Q2[23:1]
   T22   = P22x >>> 24                                     (72 bits)
   X11   = P11x + P12x + T22 + (Q1 << 24) + ((Q2H * 5592405) << 12)
                                          + ((Q2L * 5592405) >>> 11)
   X12   = P12x + 2 * T22 + (Q2 << 12)
   X22   = P22x + (Q2 << 36)
   if STEP and X11 >>> 24, |X12 >>> 24| and X22 >>> 48 are all at most
   2^47 - 1:
       P11x' = pos(X11)  P12x' = X12  P22x' = pos(X22)
   else:
       P11x' = P11x      P12x' = P12x P22x' = P22x          (held)

In the units of 5.1 the step is the white-drift-noise discretisation
``P11 += 2 tau P12 + tau^2 P22 + Q1 + tau^2 q / 3``,
``P12 += tau P22 + tau q / 2`` and ``P22 += q`` with tau = 2^15 and q the
drift variance added per step, so every term is a sum of the stored words.
The sums are exact except that the low 24 bits of fine22 do not reach P11
and P12, and that the Q2 / 3 term is short. 5592405 is ``floor(2^24 / 3)``,
so the product of Q2H is 1,365 fine11 LSB short for each unit of Q2H, and
Q2[0] is dropped. The term is thus at most 350,891 fine11 LSB (0.021 P11
LSB) below its value, at Q2 = 2^32 - 1
(``test_q2_third_short_by_at_most_0_021_p11_lsb``). In a holdover P11 grows
fastest, about n^3 Q2 / 3 after n steps, and the block is held as a whole
when any entry would pass 2^47 - 1, which keeps it positive semi-definite
and the gains' ratios sane in a holdover of any length. With Q1 and Q2 at
2^32 - 1 the hold comes in the 180th step of a holdover that follows 300
tracking updates, and in the 45th in release 1.2, whose Q2 is 2^12 coarser
(``test_block_holds_in_long_holdovers_1v4``,
``test_block_hold_steps_as_the_plan_counts_them``).

A tracked reference never reaches the hold. Between two edges k updates
apart the block takes n = ceil(k / 2^15) steps, and P11 grows by at most
``n^2 P22 + n Q1 + n^3 Q2 / 3``, all in the stored words' units. The largest
P22 is its INIT value of 2^40, and a 1 Hz reference gives n of 7, 4 and 4 at
four, eight and ten channels, so P11 stays below 2^45.7 for every Q that the
interface accepts. A divided edge spacing of k updates keeps the block
moving while ``n^2 P22 < 2^47`` in stored units, that is up to 11 steps
(0.36 x 10^6 updates, 2.8 s at eight channels) from the first edge after
INIT, and longer once d is learned and P22 has fallen.

Every prediction-only and HOLD update also predicts the time error, with u
the FW stored at the update's start, that is the word sent over the interval
that the update closes (the loop's FW in LOCK):

.. code-block:: text

   A2   = min((A * A) >>> 16, 2^23 - 1)
   D    = sat(f - u, 48)             DH = D[47:24]   DL = D[23:1]
   p'   = sat(p + ((A * DH) << 8) + ((A * DL) >>> 15), 48)
   P00' = pos(P00 + ((A * P01H) >>> 7) + ((A * P01L) >>> 30)
              + ((A2 * P11H) >>> 24) + Q0)
   P01' = sat(P01 + (P02 >>> 16) + ((A * P11H) >>> 8) + ((A * P11L) >>> 31)
              + ((A * P12H) >>> 24), 48)
   P02' = sat(P02 + ((A * P12H) >>> 8) + ((A * P12L) >>> 31), 48)

With a = A / 2^16, ``p' = p + a (f - u)`` gives
``var(p') = var(p) + 2a cov(p, f) + a^2 var(f)``,
``cov(p', f') = cov(p, f) + cov(p, d) + a var(f) + a cov(f, d)`` and
``cov(p', d') = cov(p, d) + a cov(f, d)``, which are the three lines above
in the units of 5.1. The time-error terms take P11 and P12 without their
fine words. ``A2 * P11L`` and ``A * P12L`` in P01' are below one LSB and are
left out. A2 saturates for ``|A|`` above 741,455 (a above 11.3). Tracking
and build-out updates write p, P00, P01 and P02 as 0. In LOCK, p thus sums
the difference between the estimated frequency and the loop's word since
the last edge. From the estimator in HOLD, u is the previous f' unless FWLIM
clamped it, so p then moves only while the word is clamped. From the
averager, p accumulates the difference between f and the history average.
D is split like a covariance word, so p's LSB stays 2^-16 of an FW unit per
update at A = 2^16 and an averager word within 2^15 FW units of f still
moves p. Dropping D[0] and flooring ``A * DL`` make p at most
1 + ``|A|`` / 2^16 LSB low per update.

A tracking update also corrects the estimate, with its new FW as the
measurement of f. The reciprocal of the innovation variance S is found by
normalisation and three Newton-Raphson steps, as in release 1.1:

.. code-block:: text

   S    = max(1, min(P11' + R, 2^47 - 1))
   z    = number of leading zeros of S in 48 bits          (1 to 47)
   Sn   = (S << (z - 1)) >> 24                             (2^22 to 2^23 - 1)
   Y    = 6111432 - (Sn >> 1)                              (Q2.21 seed)
   repeat 3 times:
       t  = Sn * Y                                         (Q3.44)
       c  = sat((2^45 - t) >>> 23, 24)                     (Q2.21)
       Y  = sat((Y * c) >>> 21, 24)

   N1   = sat(sat(P11x' << (z - 1), 72) >>> 48, 24)
   U    = sat((P12x' >>> 2) << (z - 1), 72)
   N2H  = sat(U >>> 48, 24)                  N2L = U[47:25]
   K1   = sat((N1 * Y) >>> 21, 24)                         (Q0.23)
   K2   = sat(((N2H * Y) << 3) + ((N2L * Y) >>> 20), 48)   (2^-61 per update)
   K2H  = K2[47:24]                          K2L = K2[23:1]

   v    = sat(((FW - f') << 8) - fine'[31:24], 48)          (2^-8 FW units)
   F    = sat80(F' + ((K1 * vH) << 25) + ((K1 * vL) << 2))
   dx   = sat(dx' + ((K2H * vH) << 35) + ((K2H * vL) << 12)
                  + ((K2L * vH) << 12) + ((K2L * vL) >>> 11), 72)

   P22x = pos(P22x' - ((K2H * P12'H) << 49) - ((K2H * P12'M) << 26)
                    - ((K2H * P12'F) << 3) - ((K2L * P12'H) << 26)
                    - ((K2L * P12'M) << 3) - ((K2L * P12'F) >>> 20))
   if K1[22]:                                              (K1 >= 1/2)
       RH   = R[31:23]                     RL = R[22:0]
       P11x = pos(((K1 * RH) << 24) + ((K1 * RL) << 1))
       P12x = sat(((K2H * RH) << 26) + ((K2H * RL) << 3) + ((K2L * RH) << 3)
                  + ((K2L * RL) >>> 20), 72)
   else:
       P11x = pos(P11x' - ((K1 * P11'H) << 25) - ((K1 * P11'M) << 2)
                        - ((K1 * P11'F) >>> 21))
       P12x = sat(P12x' - ((K1 * P12'H) << 25) - ((K1 * P12'M) << 2)
                        - ((K1 * P12'F) >>> 21), 72)

The f correction is exact. It is formed in two words like the prediction:
``fine' + ((K1 * vH)[6:0] << 25) + ((K1 * vL)[29:0] << 2)`` (below 2^34) gives
the new fine word and a carry of 0 to 2, and
``f' + ((K1 * vH) >>> 7) + ((K1 * vL) >>> 30) + carry``, saturated to 48
bits, gives f, with the fine word saturated as in the prediction. d and the
rows of the covariance are formed in the same way, the fine word's sum
first and its carry into the word's sum.

K2 is ``P12' / S`` scaled by 2^45 in stored units, that is the drift gain in
steps of 2^-61 per update. Its upper half K2H is release 1.2's K2. The
headroom of the ``>>> 2`` in U holds the largest ratio, since ``P12' / S``
stays below 3 x 2^-16 per update (at most 1.5 / tau after a step, and
falling with every correction in between). The measurement takes f alone,
so the rows are ``P11 = (1 - K1) P11'``, ``P12 = (1 - K1) P12'`` and
``P22 = P22' - K2 P12'``. Written as K x R while K1 is at least one half
and as ``(1 - K1) P'`` below, each row keeps its precision whether P11' is
far above R (the first edges) or far below it (many edges in a step), and
P11 never changes sign. K1 never exceeds 1 - 2^-23, so ``(1 - K1) P11'``
stays positive. N1 takes P11 with its fine word, so K1 keeps its precision
when P11 falls to a few LSB, as it does with a fast reference.

The two INIT updates write p, f, fine, d, fine_d, P00, P01, P02, P12 and
every covariance fine word as 0, P11 and P22 as 2^40 and the step count as
2^16 - 128, that is 2^15 - 128 with bit 15 set. P11 of 2^40 (2^20 FW units,
3.7 x 10^-9) gives K1 above 0.996 in the first tracking update for any R.
P22 of 2^40 is a standard deviation of 32 FW units per update, which covers
the largest drift at every channel count (1.48 x 10^-8 per second at eight
channels, 1.24 x 10^-8 at ten). The step count advances only once the
channel has had a tracking update since INIT, and the first step then comes
127 updates after that update, so that the bench's runs see a step. Until
the first edge P12 is 0, so the first correction leaves d at 0 however late
the edge comes. A step before it would give P12 = 2 P22 beside P11 = P22,
and the first edge would take the reference's offset as drift
(``test_first_edge_after_a_step_converges``). The wait costs a test of
bit 15, and the first advance clears it, so a count that wraps in a long
holdover never waits again.

The model holds a floating-point reference of this estimator
(model/float_ref.py): the same equations in real arithmetic, with the
saturations, the block hold, the step and the selection of the rows by K1,
but with exact gains (``1 / S``), an exact Q2 / 3 and A2, and no floored
product, split operand or fine word. From the same INIT state, the same FW
of every tracking update and the same history average of every HOLD update
from the averager, each word x of the fixed-point estimator, taken with its
fine word, stays within the following bound of the reference value x_ref
after every update, in the cases measured below:

.. code-block:: text

   |x - x_ref| <= B(x) + |x_ref| / 2^16
   p only:        plus |A| for each update since the last tracking or
                  build-out update
   P00, P01, P02: plus 4, 5 and 2 for each such update, within 2^15 of them
   P11 only:      plus n B(P12) + n^2 B(P22) after n steps since that update
   P12 only:      plus 2n B(P22) after n steps since that update
   d only:        at most 2^6 from the 1,000th edge of the case with FW
                  noise of 10^-12 and the smallest drift

In the settled cases named below, P11, P12 and P22 also stay within
2^-6, 2^-5 and 2^-4 of ``|x_ref|``, with no absolute term.

p's allowance covers f's own difference from the reference, which p
integrates with a = A / 2^16. The split D's floors take at most
1 + ``|A|`` / 2^16 LSB per update, but f's difference reached 0.46 ``|A|``
per update in the first HOLD update of the Q = 0 case in release 1.2, so the
allowance stays ``|A|``.

The time-error terms take one LSB per update for each floored product and
each product left out. P00 floors three products and leaves out
``A2 * P11L``, P01 floors four (with ``P02 >>> 16``) and leaves out
``A * P12L``, and P02 floors two. With P12 below 2^16 and A = 2^16 both
products of P02 are 0, so P02 stays 0 while the reference's grows by
``P12 / 2^16`` in every update. The 1 Hz cases, run in full for 2^15
prediction-only updates after their 30th edge, move P01 and P02 away from the
reference by at most 0.71 and 0.47 LSB per update, at ten channels
(``test_time_error_terms_between_one_hertz_edges``). A copy whose P01 leaves
out ``A * P11L`` (tests/cases/estimator_1v4_p01_without_p11_low.py) breaks
the allowance of P01 (``test_time_error_check_fails_without_a_product``).
The allowance holds for 2^15 updates after an edge, a holdover of one step
(0.25 s at eight channels). Beyond it the difference of P00 grows with the
square of the updates, so the alarm's standard deviation is bounded for that
holdover length only.

Between edges the block changes only in its steps. Each step adds P12 and
P22 to P11 and twice P22 to P12 in stored units, so a difference of P22 left
by an edge reaches P12 with 2n and P11 with n^2 after n steps, and the
allowances of P11 and P12 carry B in the same way. The cases with 1 Hz edges
are compared after every step between their edges as well as at the edges. A
copy whose step adds P22 to P12 once
(tests/cases/estimator_1v4_step_single_p22.py) breaks the bound of P12 in
the steps after the first edge
(``test_covariance_check_fails_on_step_with_single_p22``).

B covers the first tracking updates after INIT and the first step, where
``P22' - K2 P12'`` cancels terms near 2^40 with K2 known to about 2^-21 of
itself, and is far above the covariance that a case settles to. The settled
term bounds the covariance against the reference alone. It applies from the
100th edge of the 1 Hz, drift and largest-Q2 cases, at the edges and after
every step, and to P11 and P12 of the fast cases from their 4,096th update
to their second step. It does not apply to the noisy case, whose covariance
leaves the reference slowly (P22 is 5.2 times the reference's at its
20,000th edge, as the design review gives in section 7, R2, and see the
limits below). A step that leaves the Q2 terms out of X11 and X12
(tests/cases/estimator_1v4_step_without_q2_cross_terms.py) breaks the
settled term in the 1 Hz case at the largest Q2, and N1 formed from P11
without its fine word (tests/cases/estimator_1v4_n1_without_fine11.py) breaks
it in the fast case at the setting of the plan
(``test_plan_cases_report_bad_arithmetic``). A copy whose P22 fine word
keeps 24 bits (tests/cases/estimator_1v4_short_p22_fine.py) breaks the
settled bound of d in the 1,225th edge of the noisy case
(``test_bound_check_fails_on_bad_arithmetic_1v4``).

The cases are those of tests/test_estimator_1v4.py, and each B is at least
twice the largest excess that they reach, rounded up to a power of two.
f, FW, p and P00 to P02 reach no excess beyond their allowances, and keep
small values of B. The holdover run is the bench's (every channel, its
updates taken from the model's run). The long case of release 1.1 (a
drifting +4.6 ppm reference tracked for 300 updates, 5,000 held, 300 tracked
and 3,000 held, Q0 = R = 2^20, Q1 = 2^16, Q2 = 2^16 in release 1.4's unit) is
run from the estimator and from the averager. The 1 Hz cases track a
+4.6 ppm reference drifting by 10^-10 per second with FW noise of 10^-11 for
150 edges and hold over for 600 s, with Q1 and Q2 set to 10^-26 and 10^-30
per second (Q2 = 5 at eight channels). The largest-Q2 case is the 1 Hz case
at eight channels with Q1 = 0 and Q2 = 2^32 - 1. The drift cases track 1 Hz
edges for 1,500 s at the smallest drift (FW rounding only, R = 2^20) and
150 s at the largest (noise 10^-11) with Q1 = Q2 = 0, and hold over for
3,600 s and 600 s. The noisy case is the design review's S2 (section 5,
20,000 edges). The Q = 0 case is the long case with Q1 = Q2 = 0. After a
holdover of many steps only f, d and FW are compared, because the
covariance's difference then grows with the square of the steps.

The following table gives B(x) and the largest excess over the relative term
and the allowances that each of these cases reached on release 1.4.

===== ====== ======== ======== ======== ======== ======== ======== ======== ========
word  B(x)   holdover long     1 Hz,    1 Hz,    1 Hz,    smallest noisy    Q = 0
             run      case     4        8 and    largest  and
                      (both)   channels 10       Q2       largest
===== ====== ======== ======== ======== ======== ======== ======== ======== ========
f     2^9    0        0        0        0        0        0        0        0
d     2^27   7.8e6    2.2e5    3.9e7    1.8e7    1.8e7    1.7e7    1.6e7    8.5e6
FW    2^9    0        0        0        0        0        0        0        0
p     2^4    0        0        0        0        0        0        0        0
P00   4      0        0        0        0        0        0        0        0
P01   2^3    0        0        0        0        0        0        0        0
P02   2^3    0        0        0        0        0        0        0        0
P11   2^21   0        0.061    6.2e5    4.2e4    5.4e4    5.2e4    1.2e4    0.061
P12   2^20   0        0.12     5.0e5    4.4e4    4.3e4    6.6e4    1.8e4    0.12
P22   2^21   1.9e5    1.9e5    6.0e5    5.8e4    5.0e5    1.3e5    2.5e5    2.5e5
===== ====== ======== ======== ======== ======== ======== ======== ======== ========

The fast cases have an edge in every update (a 156.25 MHz reference divided
to the update rate) at +4.6 ppm with FW noise of 10^-12, for three steps,
compared in every 64th update. They run at four, eight and ten channels, at
the smallest and the largest drift, with R matched to the noise and with
R = 2^32 - 1, and at the setting of the plan (eight channels, 10^-9 per
second, R matched). Their bound, B_fast, is B except for f, d and P12. The
following table gives B_fast and the largest excess over the channel counts.

===== ======== ======== ======== ======== ==========
word  B_fast   plan     smallest largest  R of
               setting  drift    drift    2^32 - 1
===== ======== ======== ======== ======== ==========
f     2^19     130      0        2.2e5    0
d     2^36     2.6e9    4.4e6    3.1e10   3.0e8
FW    2^9      0        0        0        0
p     2^4      0        0        0        0
P00   4        0        0        0        0
P01   2^3      0        0        0        0
P02   2^3      0        0        0        0
P11   2^21     3.2e4    3.2e4    3.2e4    6.9e5
P12   2^22     6.3e4    6.4e4    6.4e4    1.4e6
P22   2^21     1.8e5    1.8e5    1.8e5    7.2e5
===== ======== ======== ======== ======== ==========

In the fast cases P22 stays near 1.8 x 10^5 against 8.3 x 10^2 from the
first step to the second, and at the second step that P22 raises K1, so f
and d carry the difference of those updates. With the largest drift this is
2.2 x 10^5 FW units in f and 3.1 x 10^10 LSB in d, at ten channels in the
first update after the second step. B(d) of 2^27 LSB is 1.4 x 10^-11 per
second at eight channels, and B_fast(d) of 2^36 LSB is 7.4 x 10^-9.

The following table gives the settled term and the largest relative
difference that each settled case reached.

===== ======== ======== ======== ======== ======== ==========
word  settled  1 Hz,    1 Hz,    1 Hz,    smallest fast, to
      term     4        8 and    largest  and      the second
               channels 10       Q2       largest  step
===== ======== ======== ======== ======== ======== ==========
P11   2^-6     7.4e-3   9.7e-4   8.3e-7   6.7e-3   3.8e-3
P12   2^-5     1.5e-2   2.0e-3   5.7e-7   1.3e-2   3.8e-3
P22   2^-4     2.2e-2   2.8e-3   1.2e-6   2.0e-2   not compared
===== ======== ======== ======== ======== ======== ==========

The settled term of d, 2^6 LSB, is 6.9 x 10^-18 per second, 6% of the
smallest drift (largest excess 22 from the 1,000th edge, 9.1 from the
3,000th). ``python3 tests/figures_1v4.py`` prints the excesses and relative
differences of every case.

The following figures were measured on release 1.4 of the model
(``test_one_hertz_reference_converges_and_holds_over_1v4``,
``test_drift_resolved_and_held_1v4``,
``test_smallest_drift_resolved_with_fw_noise``). A 1 Hz reference converges
at four, eight and ten channels to within 6.5 x 10^-12 of its frequency and
0.35% of its drift from the 30th edge on. The smallest drift is resolved
over a 1,500 s run with R = 2^20 (mean of the last 750 edges
1.271 x 10^-16 against 1.157 x 10^-16 per second, where the
floating-point reference gives 1.416 x 10^-16), and after 3,600 s of
holdover f is 2.3 x 10^-14 from the reference. The largest drift is held to
5.2 x 10^-12 after 600 s of holdover. In the noisy case d ends at
1.143 x 10^-16 per second, the floating-point d at 1.152 x 10^-16 (0.5%
below the drift), and over the last 2,000 edges d stays within
2.3 x 10^-18 per second of the drift (2% of it). Release 1.2 stays within
7.3 x 10^-14 there.

Three limits remain open in release 1.4. A fast reference learns d only
after each step, since P12 falls with every correction within a step, so its
drift converges over several steps (0.93 of a 10^-9 per second drift after
three steps at eight channels with FW noise of 10^-12, against 0.78 in
release 1.2, ``test_fast_reference_follows_float_reference_1v4``).

With an edge in every update, P11 stops falling within a step once
``K1 P11`` is below one fine11 LSB, near ``sqrt(R) 2^-12`` LSB. S is formed
from P11 without its fine word, so with R = 1 a P11 below one LSB gives
S = 1, K1 equals P11, and the K x R row writes P11 back unchanged. At the
end of a step with Q1 = Q2 = 0 and FW noise of one FW unit, P11 is 32,450
times the reference's at R = 1, 5.7 times at R = 2, 2.0 times at R = 16 and
1.19 times at R = 64, where the reference's is 1.96 x 10^-3 LSB
(``python3 tests/figures_1v4.py R``, and
``test_fast_reference_with_smallest_r_averages`` at R = 1, 2 and 64). The
interface therefore requires R of at least 64, an FW deviation of
2.8 x 10^-14.

Without drift noise (Q2 = 0) the covariance of a long track stops falling.
In the noisy case run past its 20,000 edges, K1 is near 1.3 x 10^-4 and the
K1 products of the P12 row floor to 0 once ``K1 P12`` is below one fine12
LSB, so P12 keeps 5,931 fine12 LSB from edge 20,448 on. d's error is then
held at about 1% of the smallest drift (1.2 x 10^-18 per second over edges
270,000 to 300,000, against 3.6 x 10^-20 for the reference, as the design
review gives in section 7, R2), inside the settled term of d. Every
correction still takes ``K2 P12'`` from P22, so the block is indefinite from
edge 113,059 and P22 is 0 from edge 120,640, after about 33 hours of
continuous 1 Hz tracking at eight channels
(``test_noisy_case_covariance_keeps_falling`` and
``test_noisy_case_block_stays_positive_semidefinite`` at Q2 = 0, expected
failures). K1 and K2 are then fixed. Drift noise prevents this in that case.
With Q2 = 1, the smallest nonzero value, and with Q2 = 5, which a drift
noise of 10^-30 per second cubed gives at eight channels, P11, P12 and P22
end within 1% of the reference after 121,000 edges, P22 stays above 0 and
the block stays positive semi-definite
(``test_noisy_case_block_stays_positive_semidefinite``). The fix needs a
48-bit fine word for P12 as for P22 (a 14th estimator word), with the row's
products taken on it, and a correction of P22 that keeps
``P12^2 <= 4 P11 P22``. It costs more products and an RTL change, and is
left out of release 1.4.

No bench run saturates f with its fine word, so the fine words' checks are
proved on the RTL, and so are the two Q2 / 3 products that the block-hold
proof takes from the multipliers. The checks run with the inputs of their
unit free, on the RTL whose written clock gates are enables, and
``make branch-proofs`` runs them in ``make test`` at two threads. Each has a
bad input, an RTL copy made by a sed script of tests/cases/, which
tests/test_branch_proofs.py runs and which must fail (the formal ones as
bounded checks). The following table gives each check, with its time and
that of its bad input in one run on the release 1.4 RTL.

=================== ============================================== ====== ==========================
check               covers                                         time   bad input (time)
=================== ============================================== ====== ==========================
fine_saturation.sby on the datapath, to depth 3 by k-induction:    43 s   f's all ones and 0 swapped
                    every fine check leaves its fine word all ones        (43 s), 48-bit range test
                    above 2^47 - 1, 0 below -2^47 (below 0 for            without bit 56 (34 s)
                    P11, P22, X11 and X22) and the low field
                    otherwise, for each of the 16 codes, and SAT48
                    and the diagonal clamp saturate the word from
                    the sum that the running sum keeps
fine_schedule.sby   on the sequencer, to depth 8: no fine word is  10 s   f's check in row 7, as
                    loaded, nor f's written by an accumulator,            fine22 is loaded (10 s),
                    while a fine check is issued, which                   and in row 14, as f's is
                    fine_saturation assumes                               written (12 s)
fine_prediction.sby on the sequencer and the datapath, bounded to  122 s  f's all ones and 0 swapped
                    the first slot after the reset: f and its fine        (114 s)
                    word after row 17 equal sat80(f x 2^32 + fine
                    + d) of the words that rows 13 and 15 read
third_operands.sby  on the datapath, to depth 3: MA_THIRD with     35 s   5592404 selected (28 s)
                    MB_Q2_HIGH or MB_Q2_LOW loads 5592405 and
                    Q2[31:24] or Q2[23:1] of the issuing cycle
                    into either multiplier, and the high product
                    is Q2[31:24] x 5592405
mult24_third_tb.sv  in Verilator: dpll_mult24 gives Q2[31:24] x    12 s   bit 10 of Booth row 5
                    5592405 and Q2[23:1] x 5592405 for all 2^8 and        dropped (18 s, 4,194,304
                    2^23 values                                           values differ)
=================== ============================================== ====== ==========================

The diagonal clamp compares the sum less 2^47 - 1 in 58 bits, which wraps
for a sum within 2^47 of -2^57, so the proof checks pos only above that
range. Only fine_prediction ties a check to the row whose sum it reads, and
only for FINE_P in one slot. The step's and the tracking update's checks
read the rows that the slot table names, which the bench runs carry. A
formal proof of the low product against Q2[23:1] x 5592405 had not finished
after 5 minutes, so that product rests on the exhaustive run.

One limit of release 1.2 remains open. A fast reference learns d only after
each step, since P12 falls with every correction within a step, so its drift
converges over several steps (0.93 of a 10^-9 per second drift after three
steps at eight channels with FW noise of 10^-12, against 0.78 in release
1.2, ``test_fast_reference_follows_float_reference_1v4``).

Release 1.2 differs from 1.4 as follows. Its covariance had no fine words,
so with small or no process noise ``P22' - K2 P12'`` stopped falling once
K2 P12' was below one LSB, near P22 of 9 to 40, and P11 stopped near
sqrt(R) when a fast reference gave many edges in one step. Its K2 was the
24-bit K2H of 1.4 and d had no fine word. The estimator then acted with a
fixed gain, so the d noise floor was set by R rather than by the tracking
time (d swung by up to 7.3 x 10^-14 per second with FW noise of 10^-12 at
1 Hz and R matched to it). Its Q2 was in P22 units (7.9 x 10^-28 per second cubed at
eight channels), and its A2 came from the gains word. The 1.2 bench cases
(tests/cases/release_1v2) and tests/test_estimator_1v2.py describe it, and
each case that 1.4 fixes is a strict expected failure on 1.2 in
tests/test_estimator_1v4.py.

Release 1.0 took ``P >>> 24`` as the 24-bit operand of every covariance
product, so the matrix lost its sign within about ten tracking updates. It
integrated f into p in HOLD, so a reference lost at +4.6 ppm raised the alarm
with a right holdover word, and its 24-bit innovation took thousands of
updates to learn such an offset. Release 1.1 advanced the covariance in every
update in FW units, so that from INIT (P11 and P22 of 2^32) a reference
slower than about one edge in 1,900 updates at Q1 = Q2 = 2^16 carried P11 past
2^47 between edges and the drift estimate diverged. Its d in FW units per
update (4.6 x 10^-10 per second) held no aging, its holdovers after
prediction-only updates started from p = 0, its floored g made an averager
word one unit above f raise the alarm after 1,001 updates at PLIM 1,000, and
its bound failed with Q1 = Q2 = 0. Release 1.2 answered these with the step,
the fine word and d's unit, p counted from the last edge, the split D and
the finer P12 and P22, each covered by a case of
tests/test_estimator_1v2.py that is a strict expected failure on 1.1.

5.5 Frequency-history averager
------------------------------

Every tracking update adds FW to AVG_ACC and counts it. When the count
reaches ``2^AVG_LOG`` (AVG_LOG from the gains memory, 0 to 7), the sample
``sat(AVG_ACC >>> AVG_LOG, 48)`` replaces the oldest of the channel's 128
samples in its history memory, HSUM gains the new sample less the old one,
the pointer advances modulo 128, and AVG_ACC and the count clear. The
holdover average is ``HSUM >>> 7``. The history is written with zeros in
INIT, so the average ramps up over the first 128 samples.

AVG_LOG is read in every update and may change between updates. A tracking
update that finds the count already at ``2^AVG_LOG`` or above, as after
AVG_LOG is lowered, clears AVG_ACC and the count and writes no sample, so
every sample is the average of the ``2^AVG_LOG`` words of its own interval
(``test_every_sample_averages_its_interval``).

5.6 Holdover output and alarm
-----------------------------

In HOLD the channel sends ``clamp(f', FWLIM)`` when its holdover source bit
is 1 (estimator) and ``clamp(HSUM >>> 7, FWLIM)`` when it is 0 (averager),
and loads both FW and I with that value, so that the loop resumes from the
holdover frequency when a reference returns. The fine word does not reach
the output.

A channel's phase alarm bounds the time error against the reference since
its last observed edge together with the estimator's own uncertainty. It is
set in HOLD while ``|p| >>> 16`` plus one standard deviation exceeds PLIM,
computed in every HOLD update from the predicted values as follows, and
cleared in every other update.

.. code-block:: text

   w     = PLIM - (|p'| >>> 16)            (signed, 33 bits; |-2^47| = 2^47)
   W     = min(w, 2^23 - 1)
   alarm = (w < 0) or (P00' > W * W)

W is limited to 2^23 - 1 so that ``W * W`` fits the 24 x 24 multiplier. As
P00' stays below 2^47, the test is conservative only when the margin w
exceeds 2^23. With A = 2^16 one unit of ``|p| >>> 16`` is the update
interval divided by 2^32, which is 1.79 fs at eight channels. A holdover
that follows prediction-only updates starts from the error accrued since
the last edge (0.46 ns one second after the last edge of a 1 Hz reference
with a drift of 2 FW units per update, ``test_holdover_after_prediction_keeps_time_error``).
A holdover from an averager word one FW unit above f moves p by two LSB
per update and raises no alarm in 10,000 updates at PLIM 1,000
(``test_averager_one_unit_above_f_raises_no_alarm``), and one from a word
2^15 - 1 FW units above f raises it within 4,000 updates, as the reference
does (``test_averager_half_unit_above_f_raises_alarm``).

The ``alarm`` output is the OR of the following sources, each passed only
while its ``ALARM_MASK`` bit is 1, so the reset value 0 passes none:

* each enabled channel's phase alarm, with ``ALARM_MASK[c]``;
* any bit of ``REF_TOO_FAST`` that belongs to an enabled input, with
  ``ALARM_MASK[16]``;
* ``synth_status[0]`` low (synthesizer unlocked), with ``ALARM_MASK[17]``.

The bench cases of release 1.2 (tests/cases/release_1v2, written by
``python3 -m model.gen_cases --release 1.2``) have the stimulus of the 1.1
cases, except the PLIM brackets and alarm checks of the holdover and
saturation runs, and add the run ``slow_drift``. They differ from the 1.1
cases in the runs of the following table. The other eight runs hold over
only from the averager without prediction-only updates before, or never
reach the estimator's output, and are the same.

========== ================================== ==============================
run        moved from 1.1                     cause in the estimator
========== ================================== ==============================
holdover   estimator words of channels 0, 2,  the covariance advances only
           4 and 5 from frame 35 and of       at the first step, 127
           channel 3 from frame 45, and all   updates after the first
           their later words, as FW and I     edge, so the gains of the
           take them                          first edges differ, and d is
                                              not corrected before it
holdover   PLIM bracket and phase alarms of   the limit follows the new
           channels 4 and 5 (stimulus)        P00 and p
holdover   channel 6 (+4.6 ppm): holdover     f carries its fine word and p
           words from frame 166               its prediction-only updates
rates      estimator words of channel 2       prediction-only updates and
           (frame 29), channel 0 (51 to 57)   holdovers from slow
           and channel 1 (54 to 57)           references follow d in its
                                              new unit
saturation estimator words of channel 2       as in the holdover run
           (frames 38 to 190) and of
           channels 5 and 6 (66 to 190), the
           PLIM brackets of 5 and 6
           (stimulus)
saturation channel 7's holdover words         the rows of the correction
           (frames 185 to 190)                are chosen by K1
reset_cfg  channel 1's holdover word from     d is 0 before the first step
           the estimator in frame 9
slow_drift new: channel 0 with an edge every  1.1 held its (f, d) block
           40 frames at Q2 = 2^32 - 1, and    between those edges; d's fine
           channel 1 drifting by about 1 ppm  part reaches f in HOLD
           over the run, both holding over
           from the estimator
========== ================================== ==============================

The fixes of the estimator review moved the 1.2 runs of the following table.
The other runs are the same.

========== ================================== ==============================
run        moved                              cause
========== ================================== ==============================
holdover   channel 6: holdover words from     the first step waits for the
           frame 166, and its CHAN_FW reads   first tracking update, so it
           in the holdover (stimulus)         comes later and d differs
slow_drift holdover words of channel 0 from   as in the holdover run
           frame 223 and of channel 1 from
           frame 221
saturation PLIM brackets of channels 5 and 6  p takes D whole, so the least
           from frame 66 (stimulus, 16 lower) PLIM that keeps the alarm low
                                              follows the new p
========== ================================== ==============================

The bench cases of release 1.4 (tests/cases/release_1v4, written by
``python3 -m model.gen_cases --release 1.4``) have the stimulus of the 1.2
cases except the expected CHAN_FW reads of the holdover run and the PLIM
brackets of the saturation run. They
differ from the 1.2 cases in the runs of the following table, and the other
eight runs are the same. The largest change of a word is given in FW units.
d's fine word, A2 formed from A and Q2's unit move no word of these runs,
and K2's lower half moves slow_drift alone
(``test_bench_words_do_not_follow_the_change``,
``test_bench_words_follow_the_lower_half_of_k2``).

========== ================================== ==============================
run        moved from 1.2                     cause in the estimator
========== ================================== ==============================
holdover   estimator words of channels 0, 2,  N1 takes P11 with its fine
           4 and 5 from frame 35, of channel  word, and the fine words of
           3 from frame 45 and of channel 6   P11 and P12 enter the step's
           from frame 166, up to 20,266       sums and N2 from the first
                                              step, so K1 and K2 differ in
                                              their last bits
holdover   CHAN_FW_LO reads of channel 2 in   they read the moved words
           frames 35 to 43 and of channel 6
           in frames 167 to 177 (stimulus)
rates      estimator words of channel 2       as in the holdover run
           (frame 29) and channel 0 (51 to
           57), up to 72
saturation estimator words of channel 2       as in the holdover run
           (frames 38 to 190), of channels 5
           and 6 (66 to 190) and of channel
           7 (185 to 190), up to 1.8 x 10^7,
           and the PLIM brackets of 5 and 6
           in frames 66 to 81 (stimulus)
reset_cfg  channel 1's holdover word in frame N1 takes P11 with its fine
           9, by 67                           word
slow_drift holdover words of channel 1 from   K2's lower half, which 1.2
           frame 221, up to 1,185             floored, corrects d between
                                              the slow edges
registers  the two CONFIG reads, 0x208        CONFIG reads version 2
           against 0x108 (stimulus)           (interface section 4.2)
========== ================================== ==============================

Release 1.4 adds two runs, both in sign-off's extra bench list. slow_drift_noise
tracks a reference with an edge every three frames, a drift of 0.01 ppm per
edge and 2 fine units rms of phase noise for 400 frames, through a covariance
step and four forced holdovers, so that d moves in each of the 78 corrections
after the step. gains_pair writes A at slot offsets from -60 to +30 cycles of
two pairs of channels, while they track and in HOLD, and writes A2 with values
that do not match A, and every update must match the model, in which A2 is
formed from the update's own A.

The bench cases of release 1.5 (tests/cases/release_1v5, written by
``python3 -m model.gen_cases --release 1.5``) have the runs of release 1.4.
A reference that a run sets y ppm off nominal runs y ppm fast, with its
period divided by (1 + y) where the cases of releases 1.0 to 1.4 multiply
it, so every run but finecode has new stimulus. The words of every run move
with the sign and the prediction of section 5.3.

Release 1.5 adds six runs, all in sign-off's extra bench list. The
testbench judges the four repair runs by checks of its own as well as
against the expected data. Those checks follow from the rules of this specification and
hold whatever the model says. A channel whose words follow a write issued in
one exact cycle is loose: the model is given that write a few cycles away,
where its outcome is certain, so the channel's words are left out of the
comparison and judged by the checks alone. The runs are given in the
following table.

============== ================================= ==============================
run            stimulus                          check of the testbench
============== ================================= ==============================
repair_sign    channel 0 tracks in0, 20 ppm      the last word lies between
               fast (divided period PN / (1 +    1/8 and 2 times +20 ppm
               20 ppm), PN two frames), for 100  (5.63 x 10^9 FW units)
               edges with KP = 2^23 - 1 and
               KI = 81,919
repair_average channel 0 tracks in0 (0.93        the first holdover word lies
               frame, 30 ppm short of PN) at     within the words that the
               AVG_LOG 0, 7 from frame 16 and 0  channel sent before it
               eight updates later, and holds
               over from the averager 262
               updates after AVG_LOG 7
repair_enable  channels 0 to 2 and 4 to 7 on in0 the first word after each
               are disabled and enabled again by enable is 0 (loose
               writes accepted from 6 cycles     channels 0 to 2 and 4 to 7);
               before to 6 cycles after slot     every word of channel 3 is 0
               cycle 0; channel 3 tracks in3
               (1,000 cycles, ratio 1) with PN
               its period, KP = 1 and KI = 0,
               is disabled and enabled again
               100 cycles apart between two
               slot samples, and REF_RATIO[3]
               is written 2 right after in3 is
               enabled again and right after a
               release of rst_n
repair_pairs   channels 0 to 3 track in0 (30     every word of channels 0 to 3
               cycles) with PN its period, KP =  is 0 or a saturated phase
               1 and KI = 0; PN is written P + 5 error of either sign (loose);
               and 2^32 + P + 5 with the high    a gains read returns the last
               word accepted in window cycles    acknowledged write; the first
               246 to 252; PNOM[10] is written   word after each enable is 0
               as a pair and cfg_rst_n alone is
               pulsed before its window; the
               channels are enabled after it
               around slot cycle 0
fw_capture     every channel tracks in0 with PN  CHAN_FW_LO and CHAN_FW_HI of
               five fine units short of its      every channel against the
               period, so each word is negative  expected data (no check of
               and bits 47:32 read 0xFFFF        its own)
switch_upper   channels 0 and 1 lose in0 and in2 every word against the expected
               for eight frames, track their     data (no check of its own)
               secondaries in12 and in15 at
               other offsets and revert;
               channel 2 tracks its secondary
               in8 throughout
============== ================================= ==============================

The phase detector has a testbench of its own (``make
bench-phase-detector``). A reference at ratio 1 with a period of 12 cycles
and 0.1 fine unit sweeps every fine code twice. The toggle reaches the
samplers a set delay after the reference edge, and the code is offset from
the block's sys_clk edge. The testbench fails when two successive timestamps
differ from the period by 32 fine units or more, or when a code is never
stamped. It runs a toggle delay of 0.2 ns with codes 0.3 ns late, and the
four corners of a toggle delay of 0 to 1.6 ns and an offset of +-1.0 ns,
with the FINE_SPLIT of its SPLIT setting (9 by default).

No bench run saturates f with its fine word, and none moved for it. The
innovation v saturates at 2^39 FW units, and within a step K1 sums to at
most ``ln(2^47)``, about 33, over the corrections, so f moves by less than
2^44.1 per step and needs more than seven steps (2 x 10^5 updates) to reach
2^47. A corrected f lies between f' and FW or less than 2^24 fine units
beyond FW, so the correction never saturates above. Below, it can pass
-2^79 only with FW at -2^47 and f' within 2^15 FW units of it.

The hold of the (f, d) block needs about 11 steps from INIT, so no bench run
reaches it either. Its decision is proved on the RTL instead, for all values
of P11, P12, P22, Q1 and Q2: every write that waits for the step opens
exactly when the step is due and X11, ``|X12|`` and X22 are at most
2^47 - 1. The proof takes the two products of the Q2 / 3 term as the
multipliers deliver them.

5.7 Frequency monitor
---------------------

In its turn of the monitor window, input n is judged from the change of its
edge count ``dc`` and timestamp ``dt`` since its last turn, with the
nominal divided period PNOM and the tolerance per edge TOL from the gains
memory. The products ``dc x PNOM`` and ``dc x TOL`` are formed by shift and
add in the turn's 16 cycles.

#. On the first turn after the input is enabled or the sys_clk reset is
   released, the snapshot is stored, the good and idle counts clear, and
   nothing is judged.
#. If dc = 0, the idle count grows by one and saturates at 2^24 - 1. The
   input is disqualified and its good count cleared once the idle count
   exceeds TIMEOUT, so a TIMEOUT of 2^24 - 1 never disqualifies an idle
   input.
#. Otherwise the idle count clears. The input is too fast if
   ``dt < 384 x dc``, which sets its ``REF_TOO_FAST`` bit. It is bad if too
   fast, if ``dc x PNOM`` reaches 2^47, or if
   ``|dt - dc x PNOM| > dc x TOL``.
#. A bad turn disqualifies the input and clears its good count. A good turn
   adds one to the good count (saturating at 63), and after a good turn the
   input is qualified exactly while the count is at least QUAL (at least 1),
   so a raised QUAL disqualifies it at its next good turn.

A disabled input is not qualified.

TIMEOUT and the idle count are 24 bits wide. At 8 channels a frame lasts
7.70 us, so the longest timeout that still disqualifies (TIMEOUT of
2^24 - 2) is (2^24 - 1) x 7.70 us = 129 s. A 1 Hz reference at a ratio of 1
leaves about 129,900 frames between edges at 8 channels and 207,900 at 4
channels, and its TIMEOUT must be set above the count for the chosen
CHANNELS.

The idle count is stored with the other turn results in the second
``u_monitor`` word of the input, whose fields are given in the following
table.

======= ================================
bits    field
======= ================================
[15:0]  last edge count
[16]    qualified
[22:17] good count
[46:23] idle count
[47]    0
======= ================================

6 Memories and slot schedule
============================

6.1 Memory contents
-------------------

The eight memories are the kit's single-port macros behind wrappers, each
read register beside its macro. The history memories ``u_history0`` to
``u_history3`` are the instances ``g_history[h].u_history`` of the top, one
for each pair of channels. The following table gives what each holds.
``c`` is the channel and ``n`` the input; unused words are never accessed.

============== ========= ===================================================
memory         words     contents
============== ========= ===================================================
u_chan_state   16c+0..5  E and LASTCNT; I, mode, stored input; FW;
                         AVG_ACC and count; HSUM and history pointer;
                         fine_E in bits 31:0
u_history[h]   0..255    samples of channel 2h (0..127) and 2h+1 (128..255)
u_estimator    16c+0..12 p, f, d, P00, P01, P02, P11, P12, P22, the fine
                         word of f, the step count with d's fine word in
                         bits 47:24, the fine words of P12 (bits 47:24) and
                         P11 (bits 23:0), the fine word of P22
u_monitor      16n+0..1  last timestamp; last count, qualified, good and
                         idle counts
u_gains        16c+0..15 channel gains and limits (section 8 of interface)
u_gains        160+4n..  monitor settings of input n
============== ========= ===================================================

6.2 Slot schedule
-----------------

The step microprogram issues an independent product into each multiplier
in every cycle where one is ready, and each macro has a fixed port schedule,
so a read and a write never fall in one cycle. A product reaches both
accumulators two cycles after it issues and must be summed by an
accumulation of that cycle. An accumulation takes at most three addends: a
base, a second operand or the product of mult0, and the product of mult1.
Each accumulator holds one running sum. A row either replaces it with its
result, or keeps it and writes its result to a register only, so that a sum
can wait across rows that use the accumulator for other work. Later rows
read either running sum as an operand, and the block hold, the saturation
of the fine word and the phase alarm are taken from running sums. The step
count is a counter of its own beside the accumulators.

The per-cycle table of one slot of release 1.5 is model/slot_table_1v5.csv,
and those of releases 1.4 and 1.2 are model/slot_table_1v4.csv and
model/slot_table.csv. Each lists the products of each multiplier, each
accumulation with its addends and the running sum that its accumulator
holds after it, the register that holds each result, the step counter, the
checks, and the reads and writes of each memory. The reference model checks
a table with ``python3 -m model.check_slots TABLE``, which fails a table that
breaks any of these rules:

* at most one product per multiplier and one access per macro in a cycle
* at most three addends in an accumulation, and at most one product of each
  multiplier among them
* one running sum per accumulator, read only while the accumulator still
  holds it
* every product summed in the cycle it arrives, or held in a named register
* every operand produced before it is used, and read from a register that
  has not been given another value
* each memory word read and written at most once within the channel's 16
* the longest dependent chain within the 96 cycles of the slot

A word and its fine word are summed in two accumulations of one cycle, the
word's terms in one accumulator and the fine word's in the other. Each
product that reaches both is split there into a floored high part and an
unsigned low field, so each pair of products moves the two sums together. A
later row adds the fine sum's carry, taken as an arithmetic shift of the
other accumulator's running sum, to the word's sum, and the checks unit then
takes the fine word from the fine sum, all ones or 0 where the word
saturates. The correction of f (cycles 66 to 70) is formed in this way, as
in release 1.2, and so are d (70 to 76), P22 (67 to 75), P11 (75 to 81) and
P12 (76 to 82). The step sums the fine words first (cycles 7 to 17), adds
their carries to X11, X12 and X22 in cycles 20 to 22, and tests the block
hold on the three sums in cycles 22 to 24.

A x A issues on mult0 in cycle 6, A2 is formed from it on acc1 in cycle 8
beside the running sum X12A, and A2 * P11H issues on mult1 in cycle 10. The
u_gains read of A2 is dropped, and Q2 is read in cycle 3 so that the fine
sums of the step can take it from cycle 7. Cycle 7 is still kept from AXI,
because the bus timing of the reference model, and so every bench run, has
the port busy in slot cycles 0 to 15. With cycle 7 granted to AXI the
reset_sys run fails on the response of an AXI write.
The estimator words are read in cycles 0 to 12 in the order P11, P12, P22,
the P11 and P12 fine words, the P22 fine word, f, P02, P01, d, fine, the
step word, p and P00, so that each is ready for its first use.

The corrected period of section 5.3 starts from fw16, which acc1 forms in
cycle 4. fw16 x fw16 issues on mult1 in cycle 13, acc1 takes X2 into the
period register in cycle 15, X2 x fw16 issues on mult1 in cycle 17, and acc1
replaces X2 with B in cycle 19. The four products of Pc need both
accumulators in the cycle they arrive, and the step, the estimator's
prediction, the holdover word and the alarm margin keep at least one of the
two busy in every cycle from 6 to 26. PH x B and PL x B therefore issue in
cycle 25 and PH x fw16 and PL x fw16 in cycle 27. acc0 sums W and acc1 sums
F in cycles 27 and 29, acc1 writes fine_Pc in cycle 29, and acc0 adds F's
carry and writes Pc in cycle 31. The predicted edge sums G in acc1 and E's
word in acc0, each from its own pair of products of m, and acc0 then adds
G's carry. The tracking update then takes
cycles that the Newton-Raphson steps leave free on acc0, acc1 and mult1, as
given in the following table. Every row of the table but those that sum W,
F, G and E's word keeps its accumulator's running sum.

====== ========== ======================================================
cycle  unit       operation
====== ========== ======================================================
25     mult0/1    PH x B and PL x B
27     mult0/1    PH x fw16 and PL x fw16
27     acc0/1     W from PN and the high parts, F from the low fields
29     acc0/1     W and F take the products of fw16, fine_Pc
31     acc0       Pc, with the carry of F
33     mult0/1    m x FH and m x FL
34     mult0/1    m x CH and m x CL
35     acc1       G, fine_E when tracking
36     acc0       E + (m x CH << 23) + m x CL
38     acc0       Ep, with the carry of G
40     acc1       e
42     mult1      KI x e
44     acc0       I
44     mult1      KP x e
46     acc0       FW
48     acc0       v
49     acc0       AVG_ACC + FW
51     acc0       sample
53     acc0       HSUM
55     commit     the averager's count, AVG_ACC and the history pointer
====== ========== ======================================================

Each carry row reads the other accumulator's running sum, which no row may
replace in between. G is therefore summed in cycle 35, after the
Newton-Raphson seed Y0 has taken acc1 in cycle 34, and E's word, whose
products cannot arrive in the same cycle as G's, in cycle 36.

The commit follows the sum of HSUM by two cycles, since it takes priority
over that register's write.

Registers that take other values later in the slot hold partial results
meanwhile, as given in the following table. low11, low12, low22, hold11 and
hold22 are new in release 1.4.

============= ======================================== ================
register      partial result                           later value
============= ======================================== ================
split_operand D = sat(f - FW, 48), cycle 10            v, cycle 48
period        Z01A, part of P01', cycle 11, then X2    Pc, cycle 31
              and B, cycles 15 and 19
cov01         Z01, part of P01', cycle 14              P01', cycle 18
new_sample    Y00A and Y00, parts of P00', cycles 12   SAMPLE, cycle 51
              and 14
norm_value    X12 before and after its carry, cycles   S, cycle 28
              11 and 20
low11         fine sums of X11, cycles 7, 9 and 16     QL2, cycle 77
low12         fine sums of X12, cycles 9 and 17        DL2 and RL2,
                                                       cycles 72 and 78
low22         fine sum of X22, cycle 10                PL3, cycle 71
hold11        X11 with its carry, cycle 20             none
hold22        X22 before and after its carry, cycles   none
              12 and 22
============= ======================================== ================

The time-error terms, the step's sums and the correction are formed in every
update and kept by write conditions (the time-error terms in prediction-only
and HOLD updates, the step in the update that closes it, the correction in
tracking updates), so one table serves every kind of update, and each write
row lists every source of its word. The longest chain, from the read of P11
through the step's sums and the carry of X11, the block hold, P11', S, the
three Newton-Raphson steps, K2 and the three sums of P22 to the write of
P22's fine word, takes 67 cycles in releases 1.4 and 1.5. In release 1.5
the chain of the tracking update, from the read of FW through Pc, Ep and e
to the new FW, takes 36 cycles, and the new FW is usable from cycle 48. The
following table gives the figures that ``python3 -m model.check_slots`` reports on the
table of each release.

==================== ============================== ================ ==================
item                 release 1.5                    release 1.4      release 1.2
==================== ============================== ================ ==================
products             54 (mult0 29, mult1 25)        48 (27, 21)      37 (20, 17)
accumulations        88 (acc0 46, acc1 42)          80 (42, 38)      52 (23, 29)
rows that keep the   26                             15               4
running sum
longest chain        67 cycles, 9 steps of 8        the same         59 cycles, 8 steps
u_gains reads        slot cycles 0 to 6 and 8 to 15 the same         cycles 0 to 15
u_chan_state         6 reads (0 to 5), 6 writes     5 reads (0 to    the same as 1.4
                     (90 to 95)                     4), 5 writes
                                                    (91 to 95)
u_estimator          13 reads (0 to 12), 13 writes  the same         11 reads, 11
                     (83 to 95)                                      writes (85 to 95)
u_history[c/2]       1 read and 1 write when a      the same         the same
                     sample is complete
free u_gains cycles  16 to 95 (AXI)                 the same         the same
==================== ============================== ================ ==================

The RTL of release 1.4 needs, beside the 1.2 datapath, the registers of the
fine words (cov_fine, fine22 and fine_d), low11, low12, low22, hold11,
hold22 and n2_low, a 48-bit k2, a normaliser that shifts 72-bit values and
returns two fields for N2, the second-operand shifts ``>>> 12`` and
``<< 36`` of Q2, and for each multiplier the high and low alignments of
the split products. Release 1.5 adds fw16 to the first operand of the
multipliers and the two fields of fine_Pc to the second, the registers
period_fine and edge_fine, fine_E as a base operand of the accumulators,
the alignments ``>>> 17``, ``>>> 40`` and ``<< 9`` and the low fields
``[8:0] << 23``, ``[16:0] << 15``, ``[31:0]`` and ``[39:8]`` of the
products, and the compare of the averager's count with ``2^AVG_LOG``.

In INIT the channel's slot writes its state and estimator words with the
values of section 5.4 and writes 64 history samples with zeros in each of
its two INIT updates.

In the monitor window, turn n reads the monitor settings of input n from
``u_gains`` in turn cycles 0 to 3 and its two ``u_monitor`` words in turn
cycles 1 and 2, and writes them back in turn cycles 14 and 15. The
``u_monitor`` reads start one cycle into the turn because the port is driven
by registers and the window start is known only in its first cycle. A staged wide
write is applied to ``u_gains`` in two adjacent window cycles, 250 and 251,
or 251 and 252 where an AXI access takes cycle 250. Every other ``u_gains``
cycle of the window is free for AXI.

6.3 Configuration access
------------------------

AXI reaches ``u_gains`` only in a free cycle. Its read data lands in a
sys_clk register of its own, which holds the word until the cfg_clk side has
taken it. A 48-bit entry is written as two words: the low word goes to a
staging register, and the high word completes the pair, which is applied to
the memory in the next monitor window. Until then the staging register is
busy, and a further wide write or a read of either word of the pending pair
waits. The datapath reads a channel's gains in slot cycles 0 to 15, so an
AXI write takes effect from the first update whose slot starts after the
write reaches the memory. doc/interface.rst gives the resulting latency.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The clocks are given in the following table.

============== ======================== ========= ==============================
clock          source                   period    relation
============== ======================== ========= ==============================
sys_clk        port sys_clk             7.5 ns    main clock
cfg_clk        sys_clk / 2, in block    15.0 ns   synchronous to sys_clk
cfg_clk_o      cfg_clk at its port      15.0 ns   reference of the AXI budgets
ref_clk0..15   ports ref_clk[15:0]      6.4 ns    asynchronous to all others
scan_clk       port scan_clk            40 ns     scan_shift only
============== ======================== ========= ==============================

The cfg_clk divider is a register toggled by sys_clk, followed by a clock
buffer that carries the generated clock. Clock muxes at the root of sys_clk,
cfg_clk and each ref_clk select ``scan_clk`` while ``test_mode`` is 1.

7.2 Resets
----------

``rst_n`` resets the sys_clk domain and ``cfg_rst_n`` the cfg_clk domain.
Each is synchronized in its own domain on assertion as well as release, so
every register clears on a clock edge and no SRAM access is cut in mid-cycle.
The divider is held only while both resets are asserted, through
synchronizers of each reset in sys_clk. While it is held, the cfg_clk reset
synchronizer is forced into reset asynchronously, and the cfg_clk registers
behind it clear asynchronously, since cfg_clk has no edges then. Each
reference domain is reset asynchronously while the sys_clk reset is active
or its input is disabled, and released by a synchronizer on its own clock.

Each reset must be held low for at least four sys_clk cycles, so that
the cfg_clk copy of the sys_clk reset, sampled on cfg_clk, always sees it.
The wide-pair staging register in sys_clk clears only while both resets
are asserted, so both are asserted together at power-up.

The following table gives what each reset does alone.

================ ============================================================
event            effect
================ ============================================================
rst_n alone      sys_clk logic clears, the frame restarts at cycle 0, every
                 enabled channel passes INIT again, every input's monitor
                 restarts, all reference domains reset; ``synth_valid`` is
                 low; registers survive except REF_TOO_FAST, which clears;
                 ``u_gains`` survives, and a completed wide pair is applied
                 after the release; the other
                 memories are rewritten by INIT; AXI ready outputs are low,
                 and a gains access accepted before the reset is answered
                 with SLVERR; cfg_clk and cfg_clk_o keep running
cfg_rst_n alone  registers clear (every channel and input disabled); AXI is
                 idle with ready outputs low; sys_clk logic keeps running;
                 memories survive, and a completed wide pair is still
                 applied; cfg_clk and cfg_clk_o keep running
both             as both of the above, but the staging register clears;
                 cfg_clk and cfg_clk_o stop low at the third sys_clk edge
                 and restart after release
input disabled   that reference domain and its detector clear; the input is
                 not qualified; channels using it switch or enter HOLD
================ ============================================================

The sys_clk edges are counted from the assertion of the later reset: two
synchronizer stages and the divider register. While the divider is held, the
asynchronous clear of the cfg_clk domain is held low, and it stays low for
four sys_clk cycles after the divider restarts, so that the first two
cfg_clk edges also find it asserted. A simulation that starts from random or
unknown register contents therefore clears the domain too.

After any reset the first AXI access is accepted in the first cfg_clk cycle
in which the cfg_clk copy of the sys_clk reset is released. After the cfg_clk
reset, whose synchronizer and ready registers add three cfg_clk edges, a
request that waits at the release is accepted in the third cfg_clk cycle
that begins after the release at the earliest, and in the fourth at the
latest, where the release falls in the setup and hold window of the
synchronizer's first stage.

7.3 Modes
---------

In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``scan_shift`` both
are 1, every register shifts on ``scan_clk``, the reset synchronizers pass the
port resets straight through, the input-disable terms are masked, and every
memory's A_MEN is held at 0. ``cfg_clk_o`` then carries ``scan_clk``.

8 Datapath
==========

A dependent step of the recursion has eight stages, one cycle each: R
(address register), M (SRAM access, 5.2 ns clock to output at the slow
corner), D (read register beside the macro), T (transport to the datapath),
X1 (Booth partial products and carry-save tree), X2 (48-bit carry-propagate
adder), A (accumulate with saturation) and W (write register). The A
register feeds the operand select by a bypass, so a dependent product uses a
result without a new SRAM read. The saturating accumulate computes the sum
and its comparisons with both limits in parallel and selects once, so it
completes in one cycle. The two multipliers (``dpll_mult24``) are signed
24 x 24 with two pipeline stages. The X1 register is inside the multiplier.
The X2 result is shifted and, where the step subtracts it, inverted in the
same cycle, and registered at the input of the accumulator that takes it, so
the A stage starts at the carry-save add. The negated limits are formed when
a limit is loaded, and the range checks of the saturating sum run beside the
sum.

9 Timing
========

Setup is closed at slow_1p08V_125C with 5% OCV derates on cells and nets,
and hold at the slow and fast corners, with 200 ps of setup and 50 ps of hold
uncertainty on every clock. The port budgets are given in the interface
specification (Troyes-DPLL interface, section 1).

The reference toggle path is bounded by ``set_min_delay`` 0.0 ns and
``set_max_delay`` 1.6 ns counted with clock latencies, so that the arrival at
both samplers, measured from the reference edge at the pin against the
sys_clk edge at the pin, falls in a window of 0 to 1.6 ns at every corner,
with the samplers' setup and hold inside it. Section 4.3 derives the
1.05 ns that this window leaves every code against its sampler's edges.
Every other path between a reference clock and another clock is bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
``ref_fine`` is valid from 2.0 ns before its sampling ``ref_clk`` edge to that
edge, an input delay of 0.0 ns to the reference period less 2.0 ns from the
previous edge.

In scan shift every flop takes its scan input, since ``scan_en`` is held at
1 and each flop's next state is its scan data while its scan enable is high.
The kit's flops check hold on the functional data pin without that
condition, so the scan_shift constraints remove hold between registers and
a flop's functional data pin. Ports keep their hold checks in both modes.

10 Floorplan
============

The die is a 1.6:1 rectangle. The north-east corner, a quarter of the width
by a third of the height, is a keep-out for the synthesizer's fractional-N
PLL and holds no cell, wire or grid shape. Utilization (standard cells and
macros over the core less the keep-out) is 52% with the scan-inserted
netlist. The macros ring the outline with their pin edges facing the logic,
10 um inside the core edge with 30 um halos; their placement, the pin
windows and the power grid are derived in the floorplan scripts (flow/) and
recorded in runs/.

Releases 1.1 to 1.4 keep the outline of release 1.0, whose floorplan holds
the starting utilization of 52% (0.520 with its netlist). A later release's
own cells raise it on the same outline, and must leave room for the tree,
repair and hold cells under the placer's density of 0.62. Release 1.3 grew
from 0.518 at the floorplan to 0.573 routed, so a release's floorplan is
held to at most 0.56. Release 1.4 stands at 0.546, with 57,734 synthesized
cells against 52,444 in release 1.3. ``scripts/check_floorplan.py`` checks
both figures (``--start``), and tests/cases/dense_floorplan.sh shows it
failing with the density lowered to 0.58.

Signals route on Metal1 to Metal5. The grid uses Metal5 horizontal and
TopMetal1 vertical stripes with the supply pins on TopMetal1. TopMetal2 is
left to the chip. ``u_monitor`` is rotated and gets a TopMetal1 macro grid of
its own with stacked vias to its Metal4 pins. Static IR drop is at most 3%
on each rail.

11 Clock tree and skew schedule
===============================

The sys_clk tree starts at the south-centre pin, passes the test clock mux
and feeds the clock gates and the cfg_clk divider. Insertion delay is at most
2.7 ns and skew among unscheduled registers at most 0.6 ns.

Synthesis gates the clock of every register bank that shares an enable,
with the kit's scan-enabled gate (``sg13g2_slgcp_1``), whose test enable is
on ``scan_en`` so that shift clocks every flop. A bank needs four bits at
least and takes eight at most. Eight is the kit's fanout limit, which binds
clock nets too. Below four bits the gate's clock pin, which toggles every
cycle with 5.0 fF against 2.9 fF for a flop's, costs most of the power that
the gate saves. A bank of eight or fewer whose registers lie within a half
perimeter of 200 um gets one leaf cell behind its gate, of size 4 up to
80 um and of size 8 beyond. Larger and wider banks get a tree of their own.
The trees from the clock roots are then balanced against the banks' cells
as built. Below its size-16 root the sys_clk tree is built of cells of
sizes 2 to 8 (section 14), and the reference trees and the wide banks keep
size 16.

The SRAM clock pins form the first scheduled group, early by 0.85 ns at the
slow corner, because the macros' input hold times (0.85 ns on A_ADDR, up to
1.05 ns on A_DIN and A_BM at the slow corner) would otherwise need delay
cells on about 540 pins. The cfg_clk divider forms the second, early by
0.90 ns, so that the divided clock reaches its registers near sys_clk.
Both offsets are design choices at the slow corner, held within 1.0 ns of
nominal, and stand in ``constraints/skew_schedule.csv`` with the path that
justifies each.

The typical and fast offsets follow from the same tap chains, whose cell
and wire delays scale differently from the tree's. They are derived for
each layout at the end of the clock-tree stage, by timing the built tree at
each corner on estimated wires, before routing. The routed arrivals are then
held within 150 ps of the slow offset and of the derived typical and fast
offsets, and every offset within 1.0 ns, by ``scripts/check_schedule.py``.
The ECO stage aims the taps once more on extracted wires, since long tap
wires route faster than their estimate. The schedule is handed off in
doc/schedule.rst.

11.1 Gated and ungated banks
----------------------------

In release 1.4, 5,597 of the 8,220 flops stand behind 426 clock gates,
4,989 of them on sys_clk and 608 on the reference clocks (release 1.3: 4,837
behind 390, all on sys_clk; runs 040 and 047, counted by
``scripts/clock_gating.py``). Synthesis infers 344 gates on 2,732 flops. The
RTL writes 82 gates. Sixteen are those of the sequencer's status words and
the synthesizer port's last words. Thirty are on the banks whose enables
read the sys_clk reset, which passes the reset synchronizer's test bypass
and so reads the ports ``test_mode`` and ``rst_n``: the reference timestamps
and counts, the frequency monitor's turn-cycle, product, count and
deviation registers, the sequencer's slot samples and gains port, the
synthesizer word and channel, and the datapath's edge difference. Four are
on the register file's sys_clk banks, whose enables read cfg_clk registers
behind the built clear: the read captures, the gains read data and the two
staged words. Thirty-two are in the reference domains, one on each ratio
and one on each held code and count. Synthesis infers no gate for an enable
that reads a port behind the test clock mux, and the bypass stays, since it
makes the reset act at once in test mode (section 7.3). A written gate's
enable is the bank's load condition or its reset, and it drives up to 96
flops, with a tree behind it. A bank with an asynchronous clear keeps its
load condition inside the block as well, because its gate is open at the
edge where the clear ends. A reference unit's output gate opens while the
unit is disabled only until its outputs are zero, so a disabled bank is
cleared once.

The ungated flops of release 1.4 and the reason for each are given in the
following table.

======================================  ======  ================================================
flops                                   count   reason
======================================  ======  ================================================
no enable, counts, sets under 4 bits    1,756   nothing to gate, or below the bound of 4 bits;
                                                the reference domains' divide counts, toggles
                                                and reset synchronizers (304) among them
cfg_clk register file and AXI slave       677   the asynchronous clear is built in logic
                                                (divider hold, clear delay, synchronizer), and
                                                synthesis keeps the enables behind such a
                                                clear. Written gates are not proved equal to
                                                release 1.3 (run 047)
gains request outputs and state on         33   load in every cycle or hold state
sys_clk
sys_clk counters and state, reset         157   no enable that synthesis takes (time counter,
                                                monitor counts), frame counters with three
                                                enables, the monitor's memory address
======================================  ======  ================================================

12 Sizing
=========

``CHANNELS`` was planned at 8, to be set from the first synthesis to the
value whose count comes nearest 30,000 synthesized cells. The counts are
given in the following table, from one synthesis script and RTL at each
value (run 009).

======== ============ ==============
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
at 8 with the function unchanged. The outline follows from this size at
52% utilization (section 10).

13 RTL freeze
=============

The RTL is frozen at commit 18d3bc4, after the last changes that the first
full pass called for: the one-cell reset bypass and the explicit channel
select found by the crossing and equivalence checks, the cfg_clk clear found
by the four-state simulation, and the shorter accumulate stage found by the
routed timing. From then on, coverage runs with the bench and mutants in
every CI run, and an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

14 Power
========

The block draws its power in the clock network. On the sign-off workload at
the typical corner, release 1.2 drew 57.8 mW, of which the clock tree took
30.1 mW and the clock pins of the registers 22.8 mW, and release 1.3 is to
draw at most 46 mW with no function changed.

14.1 Release 1.2 by class
-------------------------

The figures in the following table are sign-off's power of each instance in
run 038, summed by class with ``scripts/power_classes.py`` (``make
measure-power``). The switching power of a net is counted with the cell that
drives it, so the clock tree's row holds its wires and the input pins of its
loads, and a register's internal power is mostly that of its clock pin.

===================================== ======== ========= ========= =========
class                                 cells    internal  switching total
                                               (mW)      (mW)      (mW)
===================================== ======== ========= ========= =========
clock tree buffers and their wires     2,253   20.18     9.92      30.10
test clock muxes                          18                        0.02
register clock pins (internal)         8,306   22.79               22.79
register outputs (switching)                             0.63       0.63
clock gates                              360                        0.85
combinational logic                   56,525                        3.11
memories                                   8                        0.31
leakage, every instance                                             0.02
total                                                              57.83
===================================== ======== ========= ========= =========

Of the clock tree's 30.1 mW, the sys_clk tree (with cfg_clk behind its
divider) took 28.9 mW in 1,684 cells, and the 16 reference trees 1.2 mW.
In the sys_clk tree 1,652 cells were buffers of size 16. Its 952 leaves,
each driving up to eight clock pins, took 18.5 mW, the other levels 9.9 mW
(among them the 362 first cells behind the clock gates), and 32 tap and
delay cells 0.5 mW. A size-16 buffer has four times the internal energy of
a size-4 buffer (0.08 against 0.02 pJ a transition at typical) and 4.6
times its input capacitance (17.0 against 3.7 fF).

14.2 Registers behind a clock gate
----------------------------------

The registers behind a clock gate and those without are given in the
following table (``scripts/clock_gating.py``, runs 040 and 047). A register
without a gate takes a clock edge in every cycle of its clock, whatever its
enable. The reasons for the ungated banks of release 1.4 are given in section 11.1.

============================ ============ ============ ============
registers                    release 1.2  release 1.3  release 1.4
============================ ============ ============ ============
sys_clk, behind a gate       3,188        4,837        4,989
sys_clk, without a gate      3,439        1,790        1,638
cfg_clk, without a gate      681          681          681
reference clocks, gated      0            0            608
reference clocks, no gate    912          912          304
all                          8,220        8,220        8,220
============================ ============ ============ ============

14.3 Measures
-------------

The measures of release 1.3 and the saving that each was expected to give
are given in the following table. Each was judged at the clock-tree stage
with sign-off's activity of run 038 annotated by name and wires estimated
from placement (run 041). On release 1.2's own clock-tree database this
estimate reads 57.50 mW against sign-off's 57.83 mW, and 57.82 mW on its
routed database with extracted wires. The savings are estimates on the 1.2
netlist and do not add exactly, since each changes the load of the others.

=========================================== ======================= =========
measure                                     what changes            saving
                                                                    (mW)
=========================================== ======================= =========
placement that follows the pins             pins of release 1.0     6.8
                                            fixed in placement
tree cells of sizes 2 to 8 under a size-16  root leaves of size 4,  9.6
root                                        upper levels of size 8
one leaf cell for each compact gated bank   no tree of its own      under 0.3
of eight or fewer
clock gates on the banks whose reset reads  1,649 more registers    measured
the synchronizer's test bypass              behind 30 gates         in 14.4
scan chains in leaf order after the tree    fewer hold cells        under 0.1
=========================================== ======================= =========

The placement figure compares release 1.2's clock-tree database (57.50 mW)
with the same netlist and tree cells placed with the pins fixed (50.66 mW).
Sign-off read 52.76 mW for this change on the 1.2 netlist in run 037, but
that layout's ECO route did not close in the AXI channel. The tree-cell
figure is the next trial on the same placement (41.08 mW); in it the builder
still gave the gated banks cells of size 16, which the flow now builds as
section 11 states. The gating saving is not estimated, because the new
gates' enables and the cells behind them carry no activity of run 038, and
ten of the 30 enables could be open in every cycle of the workload. It is
taken from the release 1.3 sign-off, whose own workload simulation gives
each gate's activity. Without it the measures bring the workload to about
41 mW, under the 46 mW that release 1.3 is held to, provided the margins of
run 038 hold.

14.4 Release 1.3 by class
-------------------------

Release 1.3 draws 37.08 mW on the workload at typical (run 045), against
57.83 mW in release 1.2. The clock's share is taken as the clock tree, the
test clock muxes and the clock gates, the rows that carry the clock to the
registers: 16.56 mW in release 1.3 against 30.97 mW in 1.2. The register
clock pins are given apart. The classes of both releases are given in the
following table, from ``make measure-power``.

===================================== ========= ========= =========
class                                 1.2 (mW)  1.3 (mW)  1.3 cells
===================================== ========= ========= =========
clock tree buffers and their wires    30.10     15.60     2,463
test clock muxes                       0.02      0.02     18
register clock pins (internal)        22.79     17.38     8,305
register outputs (switching)           0.63      0.37
clock gates                            0.85      0.94     390
combinational logic                    3.11      2.45     52,349
memories                               0.31      0.31     8
leakage, every instance                0.02      0.02
total                                 57.83     37.08
===================================== ========= ========= =========

The sys_clk tree with cfg_clk behind its divider holds 1,932 cells and
draws 14.50 mW, against 1,684 cells and 28.9 mW in 1.2, and the 16 reference
trees 468 cells and 1.10 mW. The sys_clk tree by cell is given in the
following table. The cells of size 16 are the root's and those of the
banks wider than a compact leaf, the reference output banks among them.

============== ====== ======== ============ ===========
cell           cells  power    leaf cells   leaf power
                      (mW)                  (mW)
============== ====== ======== ============ ===========
sg13g2_buf_16  866    4.74     506          2.39
sg13g2_buf_8   399    5.35     103          2.78
sg13g2_buf_4   649    4.34     574          4.30
sg13g2_buf_2   2      0.01     0            0
sg13g2_inv_8   16     0.06     0            0
============== ====== ======== ============ ===========

Behind the 390 clock gates, the open cycles and the flops' own internal
power are given in the following table (``make measure-gates``). A gate's
open cycles are the toggles of its output over those of sys_clk, and a
row's share is weighted by the flops behind each gate.

======================================== ====== ====== ======== ==========
gates                                    gates  flops  open (%) uW a flop
======================================== ====== ====== ======== ==========
reference output gates, in the RTL       16     1,024  57.4     3.33
datapath, inferred                       271    2,148  3.1      0.40
frequency monitor, in the RTL            8      447    3.9      0.28
memories and sequencer, inferred         73     584    2.5      0.17
synthesizer port, in the RTL             9      436    0.1      0.02
sequencer, in the RTL                    12     182    0.9      0.06
datapath edge difference, in the RTL     1      16     0.8      0.08
every gate                               390    4,837  14.2     0.93
======================================== ====== ====== ======== ==========

A sys_clk flop without a gate draws 4.90 uW. The 1,649 flops behind the
30 gates that release 1.3 adds draw 3.55 mW, against about 8.08 mW
for as many flops without a gate, so the gating measure saves about
4.5 mW at the clock pins, an estimate since a flop's internal power
also follows its data. The 16 reference output gates are open in 57.4% of
their cycles, because a disabled input's bank is cleared in every cycle with
its gate open, and the workload leaves seven inputs disabled throughout and
the others for the first 18% of the run. A gate that closes once its bank
is cleared would save about 3 mW more (design review, section 6, P1).

14.5 Release 1.4 estimate
-------------------------

Release 1.4 is to draw at most 34 mW on the workload at typical. Its clock
gating changes are estimated from the flops' own power of release
1.3 (section 14.4), taking a gated flop's clock pin power as proportional
to its gate's open share. No layout or sign-off of release 1.4 exists, so
the figures in the following table are estimates (run 047).

============================================ ======== ======== =========
change                                       1.3 (mW) 1.4 (mW) saving
                                                               (mW)
============================================ ======== ======== =========
reference output flops, 1,024, gates open    3.41     0.21     3.20
57.4% then 3.5% of cycles
register file's sys_clk banks, 152 flops:    0.74     0.12     0.62
ungated, then 48 open in half the cycles
and 104 only on gains accesses
reference domains' ratio, held code and      0.42     0.24     0.18
count, 342 flops of the 9 running inputs
36 more clock gates                          0        0.02     -0.02
total                                                          3.98
============================================ ======== ======== =========

At 3.5% open a reference output flop comes to 0.20 uW, in line with the
datapath's flops at 3.1% (0.40 uW) and the monitor's at 3.9% (0.28 uW). A
reference clock flop is taken to draw 4.90 uW scaled by its clock's rate
against sys_clk, 2.26 summed over the nine inputs that the workload runs.
The ratio then loads only in reset, and the held code and count are taken
to load on every reference edge, the case of a ratio of 1. The estimate
brings the workload from 37.08 to about 33.1 mW, 0.9 mW under the target. The tree cells behind the 16 reference output gates also toggle
only while their gate is open, which saves more but is not estimated,
since section 14.4 gives no tree power by gate. The changes add 175 cells
to synthesis (52,619 against 52,444) and 0.5% of standard-cell area, among
them the zero tests of the reference units' outputs, which switch only when
the outputs load.

The release 1.4 layout (run 052) draws 33.95 mW on the workload at typical,
within the 34 mW target, with 14.66 mW in the clock (tree 13.55, test clock
muxes 0.02, gates 1.09). Against release 1.3 the register clock pins fell
by 3.26 mW and the tree by 2.05 mW, close to the estimate of the gates, while
the estimator's wider arithmetic added 1.85 mW of combinational power and
the 523 more flops their share, which the estimate above leaves out.
