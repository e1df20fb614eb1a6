.. ============================================================================
.. interface.rst - Troyes-DPLL ports, registers and access rules
.. ============================================================================

======================================
Troyes-DPLL interface
======================================

1 Ports
=======

The ports are given in the following table. Inputs are sampled and outputs
launched by registers next to their pins.

===================== ===== ===== ========== ====== ==========================
port                  dir   width clock      edge   function
===================== ===== ===== ========== ====== ==========================
sys_clk               in    1     -          south  main clock, 133 MHz
rst_n                 in    1     async      south  sys_clk reset, active low
cfg_clk_o             out   1     -          south  cfg_clk forwarded
cfg_rst_n             in    1     async      south  cfg_clk reset, active low
s_axi_awaddr          in    16    cfg_clk_o  south  write address
s_axi_awvalid         in    1     cfg_clk_o  south
s_axi_awready         out   1     cfg_clk_o  south
s_axi_wdata           in    32    cfg_clk_o  south
s_axi_wstrb           in    4     cfg_clk_o  south  byte strobes
s_axi_wvalid          in    1     cfg_clk_o  south
s_axi_wready          out   1     cfg_clk_o  south
s_axi_bresp           out   2     cfg_clk_o  south  OKAY (0) or SLVERR (2)
s_axi_bvalid          out   1     cfg_clk_o  south
s_axi_bready          in    1     cfg_clk_o  south
s_axi_araddr          in    16    cfg_clk_o  south  read address
s_axi_arvalid         in    1     cfg_clk_o  south
s_axi_arready         out   1     cfg_clk_o  south
s_axi_rdata           out   32    cfg_clk_o  south
s_axi_rresp           out   2     cfg_clk_o  south  OKAY (0) or SLVERR (2)
s_axi_rvalid          out   1     cfg_clk_o  south
s_axi_rready          in    1     cfg_clk_o  south
ref_clk               in    16    -          west   references, 1 Hz to 156.25 MHz
ref_fine              in    96    ref_clk[n] west   fine code of input n in 6n+5:6n
synth_freq_word       out   48    sys_clk    east   frequency word, FW units
synth_channel         out   4     sys_clk    east   channel of the word
synth_valid           out   1     sys_clk    east   one cycle per update
synth_status          in    8     sys_clk    east   bit 0: synthesizer locked
alarm                 out   1     sys_clk    south  see plan section 5.6
scan_clk              in    1     -          south  scan shift clock, 25 MHz
scan_en               in    1     static     south  scan shift enable
test_mode             in    1     static     south  test clock and reset bypass
scan_in               in    8     scan_clk   south  chain inputs
scan_out              out   8     scan_clk   south  chain outputs
===================== ===== ===== ========== ====== ==========================

The port budgets are given in the following table, counted from the mean
clock arrival at the port registers.

================================= ========== ============= ============
ports                             clock      input delay   output delay
================================= ========== ============= ============
s_axi_*                           cfg_clk_o  7.5 ns        7.5 ns
synth_freq_word, synth_channel,   sys_clk                  2.6 ns
synth_valid
synth_status                      sys_clk    3.0 ns
alarm                             sys_clk                  3.8 ns
ref_fine[6n+5:6n]                 ref_clk<n> 0.0 to 4.4 ns
================================= ========== ============= ============

The fine code must be valid from 2.0 ns before the ``ref_clk[n]`` edge that
samples it to that edge. Counted from the previous edge, as an input delay,
that is 0.0 ns at least and the reference period less 2.0 ns at most (4.4 ns
at 156.25 MHz).

2 Synthesizer port
==================

Every update of an enabled channel that is not in INIT drives
``synth_freq_word`` and ``synth_channel`` and raises ``synth_valid`` for
exactly one sys_clk cycle. The word is the channel's new FW (LOCK) or its
holdover word (HOLD), as a signed fractional offset with 2^-48 per LSB. The
three outputs change together, from the first cycle of the next channel's
slot, and hold until the next update. ``synth_valid`` is low while the
sys_clk reset is active and during INIT. Updates come in channel order, one
per channel per frame.

3 AXI4-Lite slave
=================

The slave has no AWPROT or ARPROT. It takes one write and one read at a time.
A write is accepted when both AWVALID and WVALID are high, with AWREADY and
WREADY raised together for one cycle. The address is a byte address, and bits
1:0 are ignored. Byte strobes apply to every writable register and to the
gains memory. A read is accepted with ARREADY for one cycle. When a write and
a read are accepted in the same cycle, the write is performed first, so the
read returns the new value. Every ready output is low while either the
cfg_clk reset or the cfg_clk copy of the sys_clk reset is active.

An access to an unmapped address is answered with SLVERR, and a write to a
read-only register is ignored and answered with OKAY.

3.1 Latency
-----------

The latency is counted in cfg_clk cycles from the cycle in which the request
is accepted to the first cycle of BVALID or RVALID, with the request always
accepted in the cycle after the master raises VALID while the slave is idle.
The ranges are given in the following table for 8 channels (frame of 1,024
sys_clk cycles).

=============================== ============ ==================================
access                          latency      reason
=============================== ============ ==================================
register write or read          1 to 2       register path
unmapped address                1 to 2       register path, answered with
                                             SLVERR
gains memory, narrow write      2 to 12      waits for a free u_gains cycle
gains memory, read              2 to 12      waits for a free u_gains cycle
wide low or high word, idle     2 to 3       staged only
wide word, staging busy         up to 520    waits for the pending pair to be
                                             applied in the monitor window
read of a pending wide pair     up to 520    waits likewise
=============================== ============ ==================================

The busy and pending waits last at most one frame plus 8 cfg_clk cycles
(``FRAME / 2 + 8``).

An access accepted while an earlier access of the other direction is still
being performed waits for it, and its latency grows by that wait. A register
write behind a gains read, for example, can be answered after 4 cycles, and a
gains read behind a wide write that waits for the staging register after
several hundred.

4 Register map
==============

The registers are given in the following table. RW registers are reset by
the cfg_clk reset alone. RO registers reflect sys_clk state.

========== =================== ==== ==========================================
address    name                type contents
========== =================== ==== ==========================================
0x0000     ID                  RO   0x54445031
0x0004     CONFIG              RO   [3:0] CHANNELS, [15:8] version
                                    (section 4.2)
0x0008     CTRL                RW   [5:0] FINE_SPLIT, first code of the
                                    rising-edge sampler's window, a value
                                    above 32 acting as 32 (Troyes-DPLL
                                    specification, section 4.3), reset 9
0x000C     STATUS              RO   [7:0] synth_status, [8] alarm
0x0010     REF_ENABLE          RW   [15:0] input enables
0x0014     ALARM_MASK          RW   [9:0] channel phase alarms, [16] too
                                    fast inputs, [17] synthesizer unlocked;
                                    a 1 passes the source to ``alarm``
0x0018     REF_QUALIFIED       RO   [15:0] qualified inputs
0x001C     REF_TOO_FAST        W1C  [15:0] sticky too-fast flags
0x0040+4n  REF_RATIO[n]        RW   [15:0] divide ratio R of input n, reset 1
0x0100+16c CHAN_CFG[c]         RW   [0] enable, [7:4] primary input,
                                    [11:8] secondary input, [12] automatic
                                    switch, [13] forced holdover, [14]
                                    holdover source (1 estimator, 0 averager)
0x0104+16c CHAN_STATUS[c]      RO   [1:0] mode, [7:4] stored input, [8]
                                    stored input valid, [9] phase alarm
0x0108+16c CHAN_FW_LO[c]       RO   last word sent, [31:0]; a read captures
                                    bits 47:32 for CHAN_FW_HI
0x010C+16c CHAN_FW_HI[c]       RO   [15:0] bits 47:32 captured by the last
                                    read of CHAN_FW_LO
0x1000+4w  GAINS[w]            RW   word w of u_gains, w = 0 to 255
========== =================== ==== ==========================================

Channel registers exist for c below CHANNELS. REF_TOO_FAST is cleared bit by
bit by writing 1. The monitor sets a bit at the end of the input's turn, and
a set wins over a write of 1 in the same cycle. Either reset clears
REF_TOO_FAST. CHAN_FW_HI[c] holds bits 47:32 captured by the last read of
CHAN_FW_LO[c] of the same channel, and reads 0 after the cfg_clk reset. After
the sys_clk reset CHAN_FW_LO[c] reads 0 until the channel sends a word again,
and CHAN_FW_HI[c] keeps its capture.

4.1 Gains memory
----------------

The words of each channel are given in the following table, at word
``16c + k``. The memory is not cleared by any reset, so every word that a
channel uses must be written before the channel is enabled.

==== ========== ==============================================================
k    name       contents
==== ========== ==============================================================
0    KP         [23:0] proportional gain, signed
1    KI         [23:0] integral gain, signed
2, 3 PN         nominal divided period, fine units: word 2 bits 31:0, word 3
                bits 47:32 in [15:0] (wide pair); below 2^46 - 2^37
                (8,230 s at 133 MHz)
4, 5 FWLIM      frequency word limit (wide pair)
6, 7 ILIM       integrator limit (wide pair)
8    A          [23:0] converts D / 2^16, the frequency of the reference
                less that of the output, into p per update, Q8.16
9    A2         not used from release 1.4, which forms
                ``min((A * A) >>> 16, 2^23 - 1)`` from A in every update;
                a write is kept and reads back as written. Up to release
                1.3: [23:0] A^2 / 2^16, Q8.16, signed, which holds that
                value only for ``|A|`` up to 741,455
10   Q0         process noise of P00 per prediction-only or HOLD update, in
                its units (var(p) / 2^32)
11   Q1         process noise of f per step of 2^15 updates, FW units
                squared, in every release; Q1 = q1 x 2^96 x 2^15 / N for a
                fractional-frequency variance q1 added per second at N
                updates per second (Q1 = 1 is q1 = 5.0 x 10^-29 at eight
                channels)
12   Q2         process noise of d per step, 2^-42 FW units squared per
                update squared from release 1.4; Q2 = q2 x 2^138 x 2^15 / N^3
                for a drift variance q2 (per second squared) added per second
                (Q2 = 1 is q2 = 1.9 x 10^-31 and 2^32 - 1 is 8.2 x 10^-22 at
                eight channels). Up to release 1.3 the unit is 2^-30, with
                2^126 in place of 2^138 (Q2 = 1 is 7.9 x 10^-28)
13   R          FW measurement noise, FW units squared, at least 64 from
                release 1.4 and at least 1 before it
                (R = (s x 2^48)^2 for a fractional-frequency deviation s)
14   PLIM       phase alarm limit, compared in HOLD with ``|p| >>> 16`` plus
                one standard deviation of it, where p is counted from the
                last observed edge; ``|p| >>> 16`` is at most 2^31, and a
                standard deviation above 2^23 - 1 raises the alarm whatever
                PLIM is
15   AVG_LOG    [2:0] averaging interval, 2^AVG_LOG tracking updates
==== ========== ==============================================================

The units of Q2 and the use of A2 changed in release 1.4, and Q1 kept its
unit. Software tells the releases apart by the version field of CONFIG.

R must be at least 64 in release 1.4, an FW deviation of 2.8 x 10^-14. With
an edge in every update and a smaller R, P11 stops falling within a step far
above its true value (at R = 1 it stays at one LSB), and f is then averaged
over fewer edges than R allows. The limit is measured in section 5.4 of the
specification. Q2 should be at least 1 where a reference is tracked for
hours without drift noise, because with Q2 = 0 the covariance stops falling
after some 20,000 edges at 1 Hz and the block turns indefinite after about
113,000.

From release 1.4 an update takes A and A2 from one read of A, so no update
mixes two values of A. p keeps the terms summed with the old A, and A and
PLIM must therefore be changed only while the channel is disabled or in LOCK
with a tracked reference, where p restarts from 0 at the next edge. Up to
release 1.3 A and A2 are separate words read in every update, so an update
between their two writes uses the new A with the old A2, and the same rule
holds for A2.

The monitor settings of input n are at word ``160 + 4n``, as given in the
following table.

==== ========== ==============================================================
k    name       contents
==== ========== ==============================================================
0, 1 PNOM       nominal divided period, fine units (wide pair)
2    TOL        tolerance per divided edge, fine units
3    QUAL       [5:0] good turns to qualify (at least 1), [31:8] TIMEOUT in
                frames
==== ========== ==============================================================

Words 224 to 255 are not used by the block and are plain 32-bit words. The
wide pairs are the words 2 to 7 of every channel position (0 to 159, whatever
CHANNELS is) and words 0 and 1 of every input's monitor settings.

A wide pair is written low word first. The low word is held in the staging
register and never reaches the memory alone. The high word completes the pair
if the staged low word belongs to the same pair. Otherwise the high word is
answered with SLVERR and nothing changes. A completed pair is applied to the
memory in the next monitor window, in window cycles 250 and 251, or 251 and
252 where another AXI access takes cycle 250. Both words are written in one
window and in adjacent cycles, so no update reads half of a pair. A pair
whose high word is accepted too late for cycle 251 waits for the next
window. Where ``rst_n`` falls between the two words, the pair is written
whole again after the release, before any update reads it.

What each reset does to the staging register is given in the following
table.

=================== ================================= =======================
reset               completed pair                    staged low word alone
=================== ================================= =======================
``rst_n`` alone     applied in the first monitor      kept
                    window after the release
``cfg_rst_n`` alone applied in the next monitor       dropped
                    window, as without the reset
both together       lost if not yet applied           dropped
=================== ================================= =======================

The staging register is cleared only while both resets are asserted at
once, so both must be asserted together at power-up. A pair that both
resets meet between its two words keeps its new low word beside the old
high word, and must be written again.

4.2 Version
-----------

CONFIG bits 15:8 hold the version of the register map. The version that
each release reads is given in the following table.

======= =======
release version
======= =======
1.0     1
1.1     1
1.2     1
1.3     1
1.4     2
1.5     3
======= =======

Releases 1.0 to 1.3 all read version 1, so software cannot tell them apart
by CONFIG. From release 1.4 on, the version lets software tell the units of
Q1, Q2 and A2 (section 4.1) of one release from those of another.

5 Cases where requests meet
===========================

The outcome of each case where two requests meet on one address or resource
is given in the following table.

================================= ===========================================
case                              outcome
================================= ===========================================
AXI and datapath on u_gains       the datapath owns slot cycles 0 to 15 and
                                  the monitor its turn cycles 0 to 3; an AXI
                                  access waits for the next free cycle, and
                                  its read data is held in its own register
AXI write and read of one         accepted together: write first, the read
register                          returns the new value; accepted apart: in
                                  order of acceptance
reference switch during a         every update decides afresh; a switch in the
build-out                         update after a build-out is a new build-out
                                  from the newest snapshot of the new input
configuration change of a         CHAN_CFG is sampled in slot cycle 0, gains
running channel                   in slot cycles 0 to 15; a change takes
                                  effect from the first slot that starts
                                  after it is written, and an enable that
                                  has risen by that sample starts INIT in
                                  the same slot
fall and rise of a channel's      INIT starts at the next sample, as for any
enable between two samples        rise, also where ``cfg_rst_n`` clears the
                                  enable
48-bit value written as two       staged, applied whole in the monitor
words                             window; a second wide write waits while
                                  the first is pending
write of REF_RATIO while enabled  stored and read back at once, but takes
                                  effect in the reference domain only after
                                  the input is disabled and enabled again,
                                  or after ``rst_n``
rst_n during a gains access       the access is answered with SLVERR and
                                  never reaches the memory
================================= ===========================================
