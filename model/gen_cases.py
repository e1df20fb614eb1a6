# ============================================================================
# gen_cases.py - bench runs: stimulus and expected outputs
# ============================================================================
"""Writes tests/cases/<run>.stim.hex and <run>.expect.hex for every bench run.

Run from the repository root as ``python3 -m model.gen_cases``. With
``--release 1.1``, ``1.2``, ``1.4`` or ``1.5`` the expected data follow the
holdover estimator of that release and the files go to tests/cases/release_1v1/,
release_1v2/, release_1v4/ or release_1v5/. Both files are
plain 64-bit hex words, one a line, with ``//`` comments, for ``$readmemh``.
Cycles count sys_clk rising edges from the testbench origin (cycle 0 is the
first edge). Reference times are Q32 fine units (1/64 of a sys_clk period) from
that origin; an edge falls in the middle of its fine step, so the cycle is
``position >> 6`` and the fine code ``position & 63``.

Stimulus file, words in order:

===== =====================================================================
word  contents
===== =====================================================================
0     magic 0x5444503153544D31
1     [15:0] channels, [31:16] frame cycles
2     end cycle
3-5   number of reference segments, AXI operations and pin operations
6-7   zero
then  5 words per segment: [3:0] input and [11:8] kind (0 continue, 1 start,
      2 stop), time, period, drift per edge, phase step (all Q32 fine)
then  4 words per AXI operation: [31:0] issue cycle, [47:32] address, [51:48]
      kind (1 write, 2 read, 3 write and read together), [55:52] strobes,
      [57:56] response; write data; [31:0] read data and [63:32] its mask;
      [15:0] latency limit, [23:16] acceptance limit, [31:24] ready delay,
      [39:32] WVALID delay, [40] unchecked (may be cut by cfg_rst_n)
then  1 word per pin operation: [31:0] cycle, [39:32] kind (1 rst_n, 2
      cfg_rst_n, 3 both, 4 synth_status, 5 alarm check, 7 test_mode),
      [55:40] value, [59:56] cfg_clk_o level to wait for (0 any, 1 low, 2
      high); test_mode moves three quarters into its cycle and drives
      scan_clk like sys_clk while high, every other pin a quarter in
===== =====================================================================

Expected file: word 0 magic 0x5444503145585031, word 1 the number of updates,
word 2 the number of sys reset epochs, word 3 zero, then the cycle 0 of each
epoch, then one word per update in time order: [63:61] epoch, [60:52] frame,
[51:48] channel, [47:0] frequency word. An update of channel c in frame f
raises synth_valid in cycle ``epoch + f * frame + 96 * (c + 1)``.
"""

import argparse
import os
import sys
from random import Random

from . import arith, bus
from .builder import GAINS_GAP, SYS_PERIOD_NS, Run, chan_cfg, default_gains, fine_period
from .casefile import write_case
from .engine import Engine
from .gen_repairs import REPAIR_RUNS
from .reference import AmbiguousStimulus
from .scenario import (AXI_FLAG_UNCHECKED, ONE, PHASE_CFG_HIGH, PHASE_CFG_LOW, RESP_SLVERR,
                       SEGMENT_CONTINUE, SEGMENT_START, Segment)

CASES = os.path.join("tests", "cases")
RELEASE_CASES = {arith.RELEASE_1V0: CASES,
                 arith.RELEASE_1V1: os.path.join(CASES, "release_1v1"),
                 arith.RELEASE_1V2: os.path.join(CASES, "release_1v2"),
                 arith.RELEASE_1V4: os.path.join(CASES, "release_1v4"),
                 arith.RELEASE_1V5: os.path.join(CASES, "release_1v5")}

# ----------------------------------------------------------------------------
# References: period (ns), ratio, offset (ppm)
# ----------------------------------------------------------------------------

REFERENCES = {
    0: (100.0, 1, 20.0),
    1: (40.0, 2, -15.0),
    2: (51.440329, 1, 5.0),
    3: (488.28125, 1, -40.0),
    4: (1000.0, 1, 100.0),
    5: (8.0, 16, 1.0),
    6: (200.0, 1, -3.0),
    7: (6.4, 8, 10.0),
    8: (78.125, 1, 0.0),
}


# Reference of the test-mode release: eight cycles at ratio 1024, so one
# divided edge every eight frames, each at fine code 9
TEST_PERIOD_NS = 8 * SYS_PERIOD_NS
TEST_RATIO = 1024
TEST_FRAMES = 8
TEST_CODE = 9

# Ratio of the input enabled inside its monitor turn
MIDTURN_RATIO = 128

# Estimator coefficient of the holdover bracket, about 1.55 in Q8.16
BRACKET_A = 0x00018D37

# Constant-offset reference of the holdover run: 16 cycles, so that PN is a
# whole number of fine units, at +4.6 ppm, and the FW of that offset
OFFSET_PERIOD_NS = 16 * SYS_PERIOD_NS
OFFSET_PPM = 4.6
OFFSET_FW = round(OFFSET_PPM * 1e-6 * (1 << 48))
OFFSET_UPDATES = 130
OFFSET_PLIM = 4000000

# Covariance twins of the saturation run: the largest A, and the small A of
# their last holdover, beside which a negative A2 takes P00' below 0
TWIN_A = (1 << 23) - 1
TWIN_FLOOR_A = 1 << 12

# PLIM of channel 4 in the saturation run, millions below its |p| >>> 16
AVERAGER_PLIM = 1000000

# Q1, Q2 and the high R of channel 7 in the saturation run, whose sequence
# takes the sum of the corrected P22 below 0, found by a search of the model
FLOOR_Q1 = 1658001811
FLOOR_Q2 = 3090850681
FLOOR_R = 4255865405


def nominal_fine(period_ns, ratio):
    return int(round(period_ns * ratio / SYS_PERIOD_NS * 64))


def monitor_for(period_ns, ratio, qual=2, timeout=3, tolerance_ppm=200.0):
    pnom = nominal_fine(period_ns, ratio)
    tol = 1 + int(pnom * tolerance_ppm * 1e-6)
    return (pnom, tol, qual, timeout)


class Offsets:
    """Release whose sign of a reference's offset the runs follow.

    From release 1.5 an offset of +y ppm is a reference (1 + y) times the
    nominal frequency, so its period is the nominal one divided by (1 + y).
    The cases of earlier releases took +y as a period (1 + y) times the
    nominal one, and keep that stimulus."""
    release = arith.RELEASE_1V0


def offset_period(period_ns, ppm):
    if Offsets.release == arith.RELEASE_1V5:
        return period_ns / (1 + ppm * 1e-6)
    return period_ns * (1 + ppm * 1e-6)


def start_reference(run, number, cycle, preset=None, phase_fine=0.0):
    period_ns, ratio, ppm = preset or REFERENCES[number]
    return run.reference(number, cycle, offset_period(period_ns, ppm), phase_fine=phase_fine)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    run = Run("workload", """\
Sustained workload: every channel locked to its own running reference, nine
references from 1 MHz to 156.25 MHz (ratios 1, 2, 8 and 16), status reads.""")
    inputs = list(range(9))
    for number in inputs:
        if REFERENCES[number][1] == 1:
            start_reference(run, number, 20, phase_fine=number * 7.3)
    monitors = {n: monitor_for(REFERENCES[n][0], REFERENCES[n][1]) for n in inputs}
    gains = {}
    for channel in range(8):
        period_ns, ratio, _ = REFERENCES[channel]
        gains[channel] = default_gains(nominal_fine(period_ns, ratio),
                                       KP=(1 << 18) + 4099 * channel,
                                       KI=(1 << 12) + 77 * channel,
                                       AVG_LOG=channel % 4,
                                       R=(1 << 20) + 12345 * channel)
    run.configure({}, monitors)
    run.write(bus.ADDR_REF_RATIO + 4 * 1, 2)
    run.write(bus.ADDR_REF_RATIO + 4 * 5, 16)
    run.write(bus.ADDR_REF_RATIO + 4 * 7, 8)
    enable = run.set_inputs(0x1FF)
    # divided-edge phase must not depend on when the enable lands
    for number in inputs:
        if REFERENCES[number][1] > 1:
            start_reference(run, number, enable.cycle + 64, phase_fine=number * 3.1)

    for channel in range(8):
        run.configure({channel: gains[channel]}, {})
        config = chan_cfg(primary=channel, secondary=8, automatic=1,
                          estimator=channel & 1)
        run.set_channel(channel, config)
    start = run.frame_of(run.cursor)
    for frame in range(start + 2, start + 14, 3):
        run.wait_until(run.at(frame, 30))
        run.read_status()
        run.read(bus.ADDR_REF_QUALIFIED, at=run.at(frame, 600))
        run.read(bus.ADDR_STATUS)
    run.end(start + 16)
    return run


def run_fw_capture(release=arith.RELEASE_1V5):
    run = Run("fw_capture", """\
Every channel tracks in0 with PN five fine units short of its period, so
that each word is negative and bits 47:32 of CHAN_FW read 0xFFFF, and the
CHAN_FW pair of every channel is read twice, so that a capture missing at
any channel shows.""")
    run.write(bus.ADDR_REF_RATIO, 1)
    start_reference(run, 0, 20)
    gains = default_gains(nominal_fine(100.0, 1) - 5, KP=1 << 22)
    run.configure({channel: gains for channel in range(8)}, {0: monitor_for(100.0, 1, qual=1)})
    run.set_inputs(0x1)
    for channel in range(8):
        run.set_channel(channel, chan_cfg(primary=0))
    frame = run.frame_of(run.cursor)
    for offset in (6, 9):
        run.wait_until(run.at(frame + offset, 30))
        run.read_status(what=("fw",))
    run.end(frame + 11)
    return run


def run_switch_upper(release=arith.RELEASE_1V5):
    run = Run("switch_upper", """\
Switches to secondaries among inputs 8 to 15: channels 0 and 1 lose their
primaries for eight frames and track in12 and in15, whose offsets differ
from those of in0 and in2, and revert. Channel 2 tracks in8 as its
secondary from the start, since its primary in3 is never enabled.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 20.0))
    start_reference(run, 12, 20, preset=(100.0, 1, -30.0), phase_fine=211.3)
    start_reference(run, 2, 20, preset=(51.440329, 1, 5.0))
    start_reference(run, 15, 20, preset=(51.440329, 1, -25.0), phase_fine=77.9)
    start_reference(run, 8, 20, preset=(78.125, 1, 12.0), phase_fine=31.6)
    monitors = {0: monitor_for(100.0, 1, qual=1, timeout=2),
                12: monitor_for(100.0, 1, qual=1, timeout=2),
                2: monitor_for(51.440329, 1, qual=1, timeout=2),
                15: monitor_for(51.440329, 1, qual=1, timeout=2),
                8: monitor_for(78.125, 1, qual=1, timeout=2)}
    gains = {0: default_gains(nominal_fine(100.0, 1), KP=1 << 21, KI=1 << 14),
             1: default_gains(nominal_fine(51.440329, 1), KP=1 << 20, KI=1 << 13),
             2: default_gains(nominal_fine(78.125, 1), KP=1 << 20, KI=1 << 13)}
    run.configure(gains, monitors)
    run.set_inputs(0x9105)
    run.set_channel(0, chan_cfg(primary=0, secondary=12, automatic=1))
    run.set_channel(1, chan_cfg(primary=2, secondary=15, automatic=1))
    run.set_channel(2, chan_cfg(primary=3, secondary=8, automatic=1))
    base = run.frame_of(run.cursor) + 6

    # primaries off for eight frames, then on again
    run.set_inputs(0x9100, frame=base, channel=3, note="in0 and in2 off")
    run.wait_until(run.at(base + 2, 300))
    run.read_status([0, 1, 2], what=("status",))
    run.set_inputs(0x9105, frame=base + 8, channel=3, note="in0 and in2 on")
    run.wait_until(run.at(base + 11, 300))
    run.read_status([0, 1, 2])
    run.end(base + 14)
    return run


def run_registers():
    run = Run("registers", """\
Register map: identity, reset values, read-write registers with byte strobes,
read-only writes ignored, unmapped addresses, write and read together, ready
back-pressure, sticky too-fast flags, CHAN_FW capture and gains byte strobes.""")
    run.read(bus.ADDR_ID, note="ID")
    run.read(bus.ADDR_CONFIG, note="CONFIG")
    for addr in (bus.ADDR_CTRL, bus.ADDR_REF_ENABLE, bus.ADDR_ALARM_MASK,
                 bus.ADDR_REF_RATIO + 0x3C, bus.ADDR_CHAN + 16 * 7):
        run.read(addr, note="reset value")
    run.read(bus.ADDR_REF_QUALIFIED)
    run.read(bus.ADDR_REF_TOO_FAST)
    run.read(bus.ADDR_STATUS)

    # read-write registers and strobes
    run.write(bus.ADDR_CTRL, 0xFFFFFF2A, note="CTRL")
    run.read(bus.ADDR_CTRL)
    run.write(bus.ADDR_CTRL, 0x00000020, strb=0x2, note="strobe misses")
    run.read(bus.ADDR_CTRL)
    run.write(bus.ADDR_CTRL, 0x00000020, note="back to 32")
    run.write(bus.ADDR_ALARM_MASK, 0xFFFFFFFF)
    run.read(bus.ADDR_ALARM_MASK)
    run.write(bus.ADDR_ALARM_MASK, 0x00000000, strb=0x4)
    run.read(bus.ADDR_ALARM_MASK)
    run.write(bus.ADDR_ALARM_MASK, 0)
    # each register read back after a write elsewhere, then after byte writes
    ratios = [bus.ADDR_REF_RATIO + 4 * number for number in range(16)]
    for number, addr in enumerate(ratios):
        run.write(addr, 0xA5A50000 | (0x1111 * (number % 15 + 1)) ^ (1 << number))
    for number, addr in enumerate(ratios):
        run.write(addr, 0x00C3 ^ number, strb=0x1)
    for addr in ratios:
        run.read(addr)
    for number, addr in enumerate(ratios):
        run.write(addr, 0x7E00, strb=0x2)
        run.read(addr)
    configs = [bus.ADDR_CHAN + 16 * channel for channel in range(8)]
    for channel, addr in enumerate(configs):
        run.write(addr, 0xFFFF_FFFE ^ (0x1110 << (channel % 3)))
    for addr in configs:
        run.read(addr)
    for addr in configs:
        run.write(addr, 0x00000000, strb=0x1)
    for addr in configs:
        run.read(addr)
        run.write(addr, 0)
    for addr in ratios:
        run.write(addr, 1)

    # read-only and unmapped
    for addr in (bus.ADDR_ID, bus.ADDR_CONFIG, bus.ADDR_STATUS, bus.ADDR_REF_QUALIFIED):
        run.write(addr, 0xFFFFFFFF, note="read-only")
    run.read(bus.ADDR_ID)
    run.read(bus.ADDR_CONFIG)
    for addr in (0x0020, 0x003C, 0x0080, 0x00FC, bus.ADDR_CHAN + 16 * 8,
                 bus.ADDR_CHAN + 16 * 15 + 12, 0x1400, 0x2000, 0xFFFC):
        run.read(addr, note="unmapped")
        run.write(addr, 0x12345678, note="unmapped")

    # write and read together, back-pressure, late WVALID
    run.write_read(bus.ADDR_CTRL, 0x00000028, note="together")
    run.write_read(bus.ADDR_REF_ENABLE, 0x0000, note="together")
    run.read(bus.ADDR_ID, ready_delay=3)
    run.write(bus.ADDR_CTRL, 0x00000020, ready_delay=2)
    run.write(bus.ADDR_ALARM_MASK, 0x00010000, wvalid_delay=3, accept_max=4)
    run.read(bus.ADDR_ALARM_MASK)
    run.write(bus.ADDR_ALARM_MASK, 0)

    # gains memory with strobes
    run.gains_write(240, 0x11223344)
    run.gains_write(240, 0xAABBCCDD, strb=0x5)
    run.gains_read(240)
    run.gains_write(255, 0xFFFFFFFF)
    run.gains_read(255)
    run.gains_write(0, 0x76543210)
    run.write_read(bus.ADDR_GAINS + 4 * 241, 0x0BADF00D, gap=GAINS_GAP)
    run.gains_read(0)

    # a channel for status and CHAN_FW, and a too-fast input for the flags;
    # a ratio of 0 acts as 1
    run.write(bus.ADDR_REF_RATIO, 0)
    start_reference(run, 0, 20)
    start_reference(run, 3, 20, preset=(6.4, 1, 0.0))
    monitors = {0: monitor_for(100.0, 1, qual=1), 3: monitor_for(6.4, 1, qual=1)}
    # PN five fine units short, so FW crosses bit 32 every few frames
    run.configure({0: default_gains(nominal_fine(100.0, 1) - 5, KP=1 << 22)}, monitors)
    run.set_inputs(0x9)
    run.set_channel(0, chan_cfg(primary=0))
    frame = run.frame_of(run.cursor)
    run.wait_until(run.at(frame + 5, 200))
    run.read(bus.ADDR_REF_QUALIFIED)
    run.read(bus.ADDR_REF_TOO_FAST)
    run.write(bus.ADDR_REF_TOO_FAST, 0xFFF7, note="W1C other bits")
    run.read(bus.ADDR_REF_TOO_FAST)
    run.write(bus.ADDR_REF_TOO_FAST, 0x0008, note="W1C")
    run.read(bus.ADDR_REF_TOO_FAST)
    run.write(bus.ADDR_REF_TOO_FAST, 0x0008, strb=0x2, note="W1C strobe misses")
    run.wait_until(run.at(frame + 6, 200))
    run.read(bus.ADDR_REF_TOO_FAST, note="set again by the next turn")
    run.read_status([0])
    # the capture holds across the next update of the channel
    run.wait_until(run.quiet_for_channel(0, run.at(frame + 7, 200)))
    run.read(bus.ADDR_CHAN + bus.CHAN_FW_LO)
    run.wait_until(run.at(frame + 8, 200))
    run.read(bus.ADDR_CHAN + bus.CHAN_FW_HI, note="captured a frame ago")
    run.read(bus.ADDR_CHAN + bus.CHAN_FW_LO)
    run.read(bus.ADDR_CHAN + bus.CHAN_FW_HI)
    run.read(bus.ADDR_CHAN + bus.CHAN_STATUS)
    run.write(bus.ADDR_CHAN + bus.CHAN_STATUS, 0xFFFFFFFF, note="read-only")
    run.write(bus.ADDR_CHAN + bus.CHAN_FW_LO, 0xFFFFFFFF, note="read-only")
    run.read(bus.ADDR_CHAN + bus.CHAN_STATUS)
    run.end(frame + 9)
    return run


def run_switch():
    run = Run("switch", """\
Reference switching with phase build-out: primary disabled, lost and briefly
disqualified, switch to the secondary and revert, including a switch in the
update right after a build-out, and a channel without automatic switching.""")
    # in1 is in0 delayed by a third of a period, so a switch steps the phase
    start_reference(run, 0, 20, preset=(100.0, 1, 20.0))
    start_reference(run, 1, 20, preset=(100.0, 1, 20.0), phase_fine=283.7)
    start_reference(run, 2, 20, preset=(51.440329, 1, 5.0))
    start_reference(run, 3, 20, preset=(51.440329, 1, -5.0), phase_fine=100.5)
    monitors = {0: monitor_for(100.0, 1, qual=1, timeout=2),
                1: monitor_for(100.0, 1, qual=1, timeout=2),
                2: monitor_for(51.440329, 1, qual=2, timeout=2),
                3: monitor_for(51.440329, 1, qual=2, timeout=2)}
    gains = {0: default_gains(nominal_fine(100.0, 1), KP=1 << 21, KI=1 << 14),
             1: default_gains(nominal_fine(51.440329, 1), KP=1 << 20, KI=1 << 13),
             2: default_gains(nominal_fine(100.0, 1), KP=3 << 19, KI=1 << 15)}
    run.configure(gains, monitors)
    run.set_inputs(0xF)
    run.set_channel(0, chan_cfg(primary=0, secondary=1, automatic=1))
    run.set_channel(1, chan_cfg(primary=2, secondary=3, automatic=1))
    run.set_channel(2, chan_cfg(primary=0, secondary=1, automatic=0))
    base = run.frame_of(run.cursor) + 6

    # primary disabled, then enabled again
    run.set_inputs(0xE, frame=base, channel=3, note="in0 off")
    run.wait_until(run.at(base + 1, 300))
    run.read_status([0, 2], what=("status",))
    run.set_inputs(0xF, frame=base + 3, channel=3, note="in0 on")

    # primary lost: in2 stops and times out, then returns
    lost = run.at(base + 8, 500)
    run.scenario.segments.sort(key=lambda item: item.time_q)
    run.reference_stop(2, lost)
    run.reference_restart(2, run.at(base + 14, 100), offset_period(51.440329, 5.0), phase_fine=7.0)
    run.wait_until(run.at(base + 13, 300))
    run.read_status([1], what=("status",))

    # in0 bad for one turn: a phase jump of 300 fine units, out of tolerance
    jump = run.at(base + 18, 500)
    run.reference_change(0, jump, period_ns=offset_period(100.0, 20.0), step_fine=300.0)
    run.wait_until(run.at(base + 20, 300))
    run.read_status([0, 2], what=("status",))
    run.end(base + 24)
    return run


def run_holdover(release=arith.RELEASE_1V0):
    run = Run("holdover", """\
Holdover: forced entry and exit, entry by disqualification, estimator and
averager sources, the phase alarm and the alarm output with its masks and the
synthesizer-unlocked term. Channels 4 and 5 are twins on one edge a frame,
which both slots see alike, with estimator gains of many bits; their PLIM
stands one below and at the least PLIM that keeps the model's phase alarm low
in every holdover update (|p| >>> 16 in release 1.0, |p| >>> 16 plus one
standard deviation from 1.1), so the two phase alarms read that limit exactly.
Last, channel 6 tracks in3 at a constant +4.6 ppm for 130 updates, its
integrator held at that offset by ILIM, then in3 stops and the channel holds
over from its estimator, with a PLIM that release 1.0's |p| >>> 16 passes
within the holdover.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 30.0))
    start_reference(run, 2, 20, preset=(51.440329, 1, -25.0))
    start_reference(run, 4, 20, preset=(1000.0, 1, 60.0))
    start_reference(run, 6, 20, preset=(200.0, 1, -3.0))
    frame_ns = run.frame * SYS_PERIOD_NS
    run.reference(1, run.at(0, 800), offset_period(frame_ns, 40.0))
    monitors = {n: monitor_for(REFERENCES[n][0], 1, qual=2, timeout=2) for n in (0, 2, 4, 6)}
    monitors[1] = monitor_for(frame_ns, 1, qual=2, timeout=2)
    estimator = dict(KP=1 << 21, KI=1 << 15, A=BRACKET_A, A2=BRACKET_A * BRACKET_A >> 16,
                     Q0=0x00103C3D, Q1=0x00015A5B, Q2=0x0000002B, R=0x0010A5A5)
    gains = {
        0: default_gains(nominal_fine(100.0, 1), KP=1 << 22, KI=1 << 16, Q2=0, R=1 << 16),
        1: default_gains(nominal_fine(51.440329, 1), KP=1 << 22, KI=1 << 16, AVG_LOG=1),
        2: default_gains(nominal_fine(1000.0, 1), PLIM=2000, **estimator),
        3: default_gains(nominal_fine(200.0, 1), KP=1 << 21, KI=1 << 15, PLIM=100),
        4: default_gains(nominal_fine(frame_ns, 1), **estimator),
        5: default_gains(nominal_fine(frame_ns, 1), **estimator),
    }
    run.configure(gains, monitors)
    run.write(bus.ADDR_ALARM_MASK, 0x3000F)
    run.set_inputs(0x57)
    locked = {0: chan_cfg(primary=0, estimator=1), 1: chan_cfg(primary=2, estimator=0),
              2: chan_cfg(primary=4, estimator=1), 3: chan_cfg(primary=6, estimator=1),
              4: chan_cfg(primary=1, estimator=1), 5: chan_cfg(primary=1, estimator=1)}
    for channel, config in locked.items():
        run.set_channel(channel, config)
    base = run.frame_of(run.cursor) + 10

    # Channel 6 on in3 at a constant offset, configured while the others
    # settle. ILIM holds the integrator at the offset, so that FW is steady
    # within tens of updates.
    start_reference(run, 3, 20, preset=(OFFSET_PERIOD_NS, 1, OFFSET_PPM))
    offset_gains = default_gains(nominal_fine(OFFSET_PERIOD_NS, 1), KP=1 << 10,
                                 KI=(1 << 23) - 1, ILIM=OFFSET_FW, Q2=1 << 10,
                                 PLIM=OFFSET_PLIM)
    run.configure({6: offset_gains}, {3: monitor_for(OFFSET_PERIOD_NS, 1, qual=2, timeout=2)})
    run.set_inputs(0x5F)
    offset_start = run.frame_of(run.set_channel(6, chan_cfg(primary=3, estimator=1)).cycle)
    if run.cursor >= run.slot(base, 0):
        raise ValueError("channel 6 is configured too late for the forced holdover")
    run.alarm_check(run.at(base - 1, 900), note="no alarm while locked")

    # The bracket of channels 4 and 5: PLIM for the next update, then both
    # phase alarms and channel 2's word after the update. Holdover lasts
    # from frame base + 1 to base + 9.
    bracket = []

    def bracket_frame(frame):
        if frame > base:
            run.wait_until(run.at(frame, 740))
            run.read_status([4, 5], what=("status",))
            run.read_status([2], what=("fw",))
        if frame < base + 9:
            for channel in (4, 5):
                bracket.append((frame + 1, channel,
                                run.gains_write(16 * channel + bus.GAINS_PLIM, 0xFFFFFFFF,
                                                at=run.at(frame, 860),
                                                note="PLIM[%d] for frame %d" % (channel, frame + 1))))

    # forced holdover
    for channel in (0, 1, 2, 4, 5):
        run.set_channel(channel, locked[channel] | chan_cfg(enable=0, forced=1), frame=base)
    bracket_frame(base)
    for frame in range(base + 1, base + 6):
        run.alarm_check(run.at(frame, 660))
    bracket_frame(base + 1)
    run.wait_until(run.at(base + 2, 20))
    run.read_status([0, 1, 2], what=("status",))
    bracket_frame(base + 2)
    run.read(bus.ADDR_STATUS, at=run.at(base + 3, 660))
    bracket_frame(base + 3)

    # synthesizer unlocked, masked and unmasked
    run.synth_status(run.at(base + 4, 100), 0x00)
    run.alarm_check(run.at(base + 4, 500))
    run.write(bus.ADDR_ALARM_MASK, 0x1000F, at=run.at(base + 4, 560))
    run.alarm_check(run.at(base + 4, 700))
    run.read(bus.ADDR_STATUS, at=run.at(base + 4, 720))
    bracket_frame(base + 4)
    run.write(bus.ADDR_ALARM_MASK, 0x30000 | 0x3, at=run.at(base + 5, 660))
    bracket_frame(base + 5)
    run.alarm_check(run.at(base + 6, 30))
    run.synth_status(run.at(base + 6, 100), 0x81)
    run.alarm_check(run.at(base + 6, 200))
    bracket_frame(base + 6)

    # release: build-out from HOLD
    run.set_channel(0, locked[0], frame=base + 7)
    run.set_channel(1, locked[1], frame=base + 7)
    bracket_frame(base + 7)
    bracket_frame(base + 8)
    for channel in (2, 4, 5):
        run.set_channel(channel, locked[channel], frame=base + 9)
    run.write(bus.ADDR_ALARM_MASK, 0x3000F, at=run.at(base + 9, 600))
    bracket_frame(base + 9)
    run.alarm_check(run.at(base + 10, 660))

    # holdover by disqualification: in6 moves 3000 ppm for three frames
    shift = run.at(base + 10, 100)
    run.scenario.segments.sort(key=lambda item: item.time_q)
    run.reference_change(6, shift, period_ns=offset_period(200.0, 3000.0))
    run.reference_change(6, shift + 3 * run.frame, period_ns=offset_period(200.0, -3.0))
    for frame in range(base + 11, base + 18):
        run.alarm_check(run.at(frame, 500))
    run.wait_until(run.at(base + 12, 600))
    run.read_status([3], what=("status",))

    # constant offset lost: in3 stops, the monitor drops it three turns
    # later, and channel 6 holds over from its estimator
    lost = offset_start + 3 + OFFSET_UPDATES
    if lost <= base + 20:
        raise ValueError("in3 stops before the other checks end")
    run.write(bus.ADDR_ALARM_MASK, 0x40, at=run.at(base + 19, 600))
    run.wait_until(run.at(lost - 1, 740))
    run.read_status([6])
    run.reference_stop(3, run.at(lost, 300))
    for frame in range(lost, lost + 16):
        run.alarm_check(run.at(frame, 740))
    for frame in (lost + 5, lost + 9, lost + 15):
        run.wait_until(run.at(frame, 760))
        run.read_status([6])
    run.end(lost + 16)

    # PLIM from the model's alarm limit of the same update, which PLIM does
    # not move
    limits = {(update.frame, update.channel): update.alarm_limit
              for update in Engine(run.scenario, release).run().updates
              if update.kind == "hold"}
    for frame, channel, op in bracket:
        limit = limits[(frame, 4)]
        if limit is None or limit != limits[(frame, 5)]:
            raise ValueError("the twins' alarm limits differ or none exists in frame %d" % frame)
        op.data = (limit - 1 if channel == 4 else limit) & 0xFFFFFFFF
    return run


def run_monitor():
    run = Run("monitor", """\
Frequency monitor: disqualification by frequency out of tolerance and by
timeout, requalification, a product dc x PNOM past 2^47, and the channels
that follow the qualification.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 0.0))
    start_reference(run, 1, 20, preset=(100.0, 1, 50.0))
    start_reference(run, 2, 20, preset=(200.0, 1, 0.0))
    start_reference(run, 4, 20, preset=(1000.0, 1, 0.0))
    monitors = {0: monitor_for(100.0, 1, qual=3, timeout=2, tolerance_ppm=100.0),
                1: monitor_for(100.0, 1, qual=3, timeout=2, tolerance_ppm=100.0),
                2: monitor_for(200.0, 1, qual=3, timeout=1),
                4: (1 << 46, 100, 1, 3)}
    gains = {0: default_gains(nominal_fine(100.0, 1)),
             1: default_gains(nominal_fine(200.0, 1))}
    run.configure(gains, monitors)
    run.set_inputs(0x17)
    run.set_channel(0, chan_cfg(primary=1, secondary=0, automatic=1))
    run.set_channel(1, chan_cfg(primary=2, secondary=4, automatic=1))
    base = run.frame_of(run.cursor) + 4
    for frame in range(base, base + 26, 2):
        run.read(bus.ADDR_REF_QUALIFIED, at=run.at(frame, 400))

    # in1 moves out of tolerance (+5000 ppm) and back
    run.scenario.segments.sort(key=lambda item: item.time_q)
    run.reference_change(1, run.at(base + 3, 100), period_ns=offset_period(100.0, 5000.0))
    run.reference_change(1, run.at(base + 7, 100), period_ns=offset_period(100.0, 50.0))

    # in2 stops for five frames, then returns
    run.reference_stop(2, run.at(base + 12, 300))
    run.reference_restart(2, run.at(base + 17, 300), 200.0, phase_fine=11.0)
    run.wait_until(run.at(base + 15, 100))
    run.read_status([0, 1], what=("status",))
    run.end(base + 26)
    return run


def run_saturation(release=arith.RELEASE_1V0):
    run = Run("saturation", """\
Integrator and frequency-word limits, a saturated phase error from a period
far from the reference, and both signs. Channels 2 and 4 clamp I and FW at
both signs with limits of alternate bits, each bit below 2^42 set in one of
them, and end in holdover from the estimator and the averager. Channel 4's
history average lies far from f, so |p| >>> 16 passes its PLIM by millions
while P00' stays small. Then channels 5 and 6, twins on one edge a frame,
hold over three times from the estimator with a PLIM bracket: with small
covariance terms, past the (f, d) block hold with R above 2^23, and with a
negative A2 that holds P00' at its floor. Last, channel 7 tracks after a
holdover from INIT with R stepped so that the corrected P22 reaches its
floor, and holds over from the estimator.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 300.0))
    start_reference(run, 1, 20, preset=(100.0, 1, -300.0))
    start_reference(run, 2, 20, preset=(200.0, 1, 0.0))
    monitors = {0: monitor_for(100.0, 1, qual=1, tolerance_ppm=1000.0),
                1: monitor_for(100.0, 1, qual=1, tolerance_ppm=1000.0),
                2: monitor_for(200.0, 1, qual=1)}
    pn = nominal_fine(100.0, 1)
    gains = {
        0: default_gains(pn, KP=(1 << 23) - 1, KI=(1 << 23) - 1, ILIM=1 << 31, FWLIM=3 << 30),
        1: default_gains(pn, KP=(1 << 23) - 1, KI=(1 << 23) - 1, ILIM=1 << 31, FWLIM=3 << 30),
        2: default_gains((1 << 45) + 12345, KP=-(1 << 20), KI=1 << 18,
                         ILIM=0x015555555555, FWLIM=0x02AAAAAAAAAA),
        3: default_gains(pn, KP=-(1 << 23), KI=-(1 << 23), ILIM=(1 << 47) - 1,
                         FWLIM=(1 << 47) - 1),
        4: default_gains((1 << 45) + 12345, KP=-(1 << 20), KI=1 << 18,
                         ILIM=0x00AAAAAAAAAA, FWLIM=0x015555555555, PLIM=AVERAGER_PLIM),
    }
    run.configure(gains, monitors)
    run.set_inputs(0x7)
    for channel, number in ((0, 0), (1, 1), (2, 2), (3, 1), (4, 2)):
        run.set_channel(channel, chan_cfg(primary=number))
    base = run.frame_of(run.cursor)
    run.set_channel(2, chan_cfg(primary=2, estimator=1, forced=1), frame=base + 18)
    run.set_channel(4, chan_cfg(primary=2, forced=1), frame=base + 18)

    # Channel 4 holds over from a history average far from f, so |p| >>> 16
    # moves by 2^23 in each HOLD update and passes its PLIM by millions while
    # sqrt(P00') is near 1,000 to 2,000. Its phase alarm then rests on the
    # sign of the margin alone.
    run.write(bus.ADDR_ALARM_MASK, 0x10, at=run.at(base + 17, 600))
    for frame in range(base + 19, base + 23):
        run.alarm_check(run.at(frame, 740))
        run.wait_until(run.at(frame, 760))
        run.read_status([4], what=("status",))
    covariance_corners(run, base + 23, release)
    return run


def covariance_corners(run, start, release):
    """Channels 5 and 6 on in3, one edge a frame, through three holdovers,
    then channel 7 on in3 to the floor of the corrected P22.

    Channel 5's PLIM is one below the least PLIM that keeps the model's phase
    alarm low in each HOLD update, and channel 6's is that limit."""
    frame_ns = run.frame * SYS_PERIOD_NS
    run.reference(3, run.at(0, 800), offset_period(frame_ns, 40.0))
    small = dict(KP=1 << 21, KI=1 << 15, A=TWIN_A, A2=0, Q0=0, Q1=0, Q2=1 << 4, R=1 << 12)
    twins = {channel: default_gains(nominal_fine(frame_ns, 1), **small) for channel in (5, 6)}
    run.wait_until(run.at(start))
    run.configure(twins, {3: monitor_for(frame_ns, 1, qual=2, timeout=2)})
    run.set_inputs(0xF)
    run.write(bus.ADDR_ALARM_MASK, 0x40)
    locked = chan_cfg(primary=3, estimator=1)
    first = run.frame_of(run.cursor) + 1
    for channel in (5, 6):
        run.set_channel(channel, locked, frame=first)
    bracket = []

    def retune(frame, **values):
        for channel in (5, 6):
            for name, value in values.items():
                run.gains_write(16 * channel + getattr(bus, "GAINS_" + name), value & 0xFFFFFFFF,
                                at=run.at(frame, 100), note="%s[%d]" % (name, channel))

    def holdover(frame, count, changes=None):
        for channel in (5, 6):
            run.set_channel(channel, locked | chan_cfg(forced=1), frame=frame - 1)
        for number in range(frame, frame + count):
            for channel in (5, 6):
                bracket.append((number, channel, run.gains_write(
                    16 * channel + bus.GAINS_PLIM, 0, at=run.at(number - 1, 860),
                    note="PLIM[%d] for frame %d" % (channel, number))))
            if number in (changes or {}):
                retune(number, **changes[number])
            run.alarm_check(run.at(number, 740))
            run.wait_until(run.at(number, 700))
            run.read_status([5, 6], what=("status",))
        for channel in (5, 6):
            run.set_channel(channel, locked, frame=frame + count - 1)
        return frame + count

    # Small covariance: P11, P12 and P01 stay below 2^24 and Q0 and A2 are
    # 0, so the products of the low halves are the only products in P00',
    # P01' and P02'. With the largest A, a P01 or P02 that a LOCK update
    # does not clear keeps growing and moves P00' early in the next holdover.
    end = holdover(first + 16, 16)

    # Q1 and Q2 at 2^32 - 1 reach the block hold in the 45th HOLD update,
    # and A2 at its largest brings P11H into P00'. The gains of the held
    # block set f and d in the LOCK updates after it, which the last
    # holdover's words show. R is above 2^23, so K1 R and K2 R take its high
    # half. Channel 4, whose slot comes just before, never reaches the hold,
    # so a hold decided from another row or channel shows as well.
    retune(end + 1, Q1=(1 << 32) - 1, Q2=(1 << 32) - 1, R=0xF0F0F0F0, A2=(1 << 23) - 1)
    end = holdover(end + 10, 52)

    # A negative A2 beside a small A takes the sum of P00' below 0 in three
    # updates, where pos() holds P00' at 0. A2 at its largest then raises
    # P00' from 0, and a P00' that went below 0 stays behind the limit.
    retune(end + 1, A2=-(1 << 23), A=TWIN_FLOOR_A)
    last = end + 6
    end = holdover(last, 10, {last + 3: dict(A2=(1 << 23) - 1)})

    # Channel 7 holds over from INIT with FLOOR_Q1 and FLOOR_Q2, then tracks
    # with R of 3, FLOOR_R and 1, and the sum of its corrected P22 falls
    # below 0 in the fifth tracking update. The next P11' is that P22 plus
    # Q1, and K1 follows it, so a P22 left below 0 moves f.
    floor = default_gains(nominal_fine(frame_ns, 1), KP=1 << 21, KI=1 << 15, R=3,
                          Q1=FLOOR_Q1, Q2=FLOOR_Q2)
    run.configure({7: floor}, {})
    frame = run.frame_of(run.cursor) + 1
    held = chan_cfg(primary=3, estimator=1, forced=1)
    run.set_channel(7, held, frame=frame)
    run.set_channel(7, locked, frame=frame + 13)
    for offset, values in ((14, dict(Q1=1, Q2=1)), (17, dict(R=FLOOR_R, Q1=0, Q2=0)),
                           (19, dict(R=1, Q1=1))):
        for name, value in values.items():
            run.gains_write(16 * 7 + getattr(bus, "GAINS_" + name), value,
                            at=run.at(frame + offset, 100), note="%s[7]" % name)
    run.set_channel(7, held, frame=frame + 21)
    run.end(frame + 27)

    # PLIM from the model's alarm limit, once the whole run is laid out
    limits = {(update.frame, update.channel): update.alarm_limit
              for update in Engine(run.scenario, release).run().updates
              if update.kind == "hold"}
    for number, channel, op in bracket:
        limit = limits[(number, 5)]
        if limit is None or limit != limits[(number, 6)]:
            raise ValueError("the twins' alarm limits differ or none exists in frame %d" % number)
        op.data = (limit - 1 if channel == 5 else limit) & 0xFFFFFFFF


def sweep_periods():
    """Candidate periods a little off eight sys_clk cycles, in fine units."""
    for step in range(1, 400):
        fraction = (step * 0.6180339887) % 1.0
        yield 512 + 0.05 + fraction * 0.9


def run_finecode(period_fine=None):
    run = Run("finecode", """\
Fine codes: one reference swept through all 64 codes (its period a little off
eight sys_clk cycles) feeding four channels and the monitor, with each code
driven only in its edge's valid window. FINE_SPLIT moves from 32 to 48 and 63
and back, which must not change any timestamp.""")
    period_ns = period_fine * SYS_PERIOD_NS / 64
    run.reference(0, 20, period_ns)
    pnom = int(round(period_fine))
    monitors = {0: (pnom, 3, 1, 2)}
    gains = {c: default_gains(pnom, KP=(1 << 20) + 1000 * c, KI=1 << 10) for c in range(4)}
    run.configure(gains, monitors)
    run.set_inputs(0x1)
    for channel in range(4):
        run.set_channel(channel, chan_cfg(primary=0))
    base = run.frame_of(run.cursor)
    run.write(bus.ADDR_CTRL, 48, at=run.at(base + 8, 500))
    run.read(bus.ADDR_CTRL)
    run.write(bus.ADDR_CTRL, 63, at=run.at(base + 14, 500))
    run.write(bus.ADDR_CTRL, 32, at=run.at(base + 20, 500))
    run.end(base + 26)
    return run


def run_rates():
    run = Run("rates", """\
Reference rates: 156.25 MHz at ratio 8 on input 0, 8 kHz, 20 kHz at ratio 1
(an edge every six and a half frames, so most updates are prediction-only),
and 156.25 MHz at ratio 4, which is too fast, is flagged and never qualifies.
The slow inputs stay qualified with TIMEOUT values of 2^16 + 4 and 2^23 + 3
frames, which a 16-bit field would cut below their gaps, while gains reads
meet their monitor turns. A ratio written while the input is enabled waits
for the next enable.""")
    fast, slow_8k, slow_20k, too_fast = 0, 1, 2, 3
    monitors = {fast: monitor_for(6.4, 8, qual=2, timeout=2),
                slow_8k: monitor_for(125000.0, 1, qual=1, timeout=(1 << 16) + 4),
                slow_20k: monitor_for(50000.0, 1, qual=1, timeout=(1 << 23) + 3),
                too_fast: monitor_for(6.4, 4, qual=1, timeout=2)}
    gains = {0: default_gains(nominal_fine(50000.0, 1), KP=1 << 16, KI=1 << 8),
             1: default_gains(nominal_fine(125000.0, 1), KP=1 << 14, KI=1 << 6),
             2: default_gains(nominal_fine(6.4, 8), KP=1 << 20, KI=1 << 12),
             3: default_gains(nominal_fine(6.4, 4))}

    # slow inputs first, each with an edge before its first monitor turn
    run.configure({}, {slow_20k: monitors[slow_20k], slow_8k: monitors[slow_8k]})
    slow_mask = 1 << slow_20k | 1 << slow_8k
    enable = run.set_inputs(slow_mask)
    frame = run.frame_of(enable.cycle)
    run.slow_reference(slow_20k, run.at(frame, 300), offset_period(50000.0, 10.0))
    run.slow_reference(slow_8k, run.at(frame, 400), offset_period(125000.0, -4.0))
    run.configure({0: gains[0], 1: gains[1]}, {})
    run.set_channel(0, chan_cfg(primary=slow_20k, estimator=1))
    run.set_channel(1, chan_cfg(primary=slow_8k, estimator=1))

    # fast inputs: the divided-edge phase must not depend on when the enable lands
    run.configure({2: gains[2], 3: gains[3]}, {fast: monitors[fast], too_fast: monitors[too_fast]})
    run.write(bus.ADDR_REF_RATIO + 4 * fast, 8)
    run.write(bus.ADDR_REF_RATIO + 4 * too_fast, 4)
    enable = run.set_inputs(0xF)
    fast_start = enable.cycle + 64
    start_reference(run, fast, fast_start, preset=(6.4, 8, 10.0))
    start_reference(run, too_fast, fast_start, preset=(6.4, 4, -10.0), phase_fine=3.3)
    run.set_channel(2, chan_cfg(primary=fast, estimator=1))
    run.set_channel(3, chan_cfg(primary=too_fast, estimator=1))
    base = run.frame_of(run.cursor)
    run.read(bus.ADDR_REF_TOO_FAST, at=run.at(base + 2, 300))
    run.read(bus.ADDR_REF_QUALIFIED)

    # ratio written while enabled: no effect until a disable and enable
    run.write(bus.ADDR_REF_RATIO + 4 * fast, 9, at=run.at(base + 4, 300))
    run.read(bus.ADDR_REF_RATIO + 4 * fast)
    run.wait_until(run.at(base + 10, 300))
    run.read(bus.ADDR_REF_QUALIFIED)
    run.read(bus.ADDR_REF_TOO_FAST)

    # the fast references stop before the slow part of the run
    stop = run.at(base + 12, 350)
    run.scenario.segments.sort(key=lambda item: item.time_q)
    run.reference_stop(fast, stop)
    run.reference_stop(too_fast, stop)
    run.set_inputs(slow_mask, frame=base + 13, channel=0, note="fast inputs off")
    run.set_channel(2, chan_cfg(enable=0), frame=base + 13)
    run.set_channel(3, chan_cfg(enable=0), frame=base + 13)
    # Gains reads reach u_gains at the first free cycle of the slow inputs'
    # monitor turns, mostly turns without an edge, whose TIMEOUT must stay
    # the one read in turn cycle 3. The word read is 0.
    for step, frame in enumerate(range(base + 16, 50)):
        if (frame - base) % 4 == 0:
            run.read(bus.ADDR_REF_QUALIFIED, at=run.at(frame, 500))
        number = (slow_8k, slow_20k)[step % 2]
        run.gains_read(bus.GAINS_AVG_LOG, at=run.window(frame, 16 * number - 12 + step // 2 * 2),
                       note="around the turn of input %d" % number)

    # holdover from the estimator shows the predictions made without edges
    run.set_channel(0, chan_cfg(primary=slow_20k, estimator=1, forced=1), frame=50)
    run.set_channel(1, chan_cfg(primary=slow_8k, estimator=1, forced=1), frame=53)
    run.end(57)
    return run


def run_gains_access():
    run = Run("gains_access", """\
u_gains access: AXI reads and writes of the gains memory issued just before
and during the datapath's reads of it in slot cycles 0 to 15 and the monitor's
in turn cycles 0 to 3. 48-bit limits written as two words while the channel
clamps, a second wide write that waits for the pending one, a read of a
pending word and a high word alone. A sys reset released one cycle later
moves the slots to the other sys_clk phase of cfg_clk for a second sweep.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 20.0))
    start_reference(run, 1, 20, preset=(200.0, 1, -300.0))
    monitors = {0: monitor_for(100.0, 1, qual=1),
                1: monitor_for(200.0, 1, qual=1, tolerance_ppm=1000.0)}
    gains = {0: default_gains(nominal_fine(100.0, 1), KP=1 << 20, KI=1 << 12),
             1: default_gains(nominal_fine(200.0, 1), KP=1 << 22, KI=1 << 18, FWLIM=1 << 29)}
    run.configure(gains, monitors)
    run.set_inputs(0x3)
    run.set_channel(0, chan_cfg(primary=0))
    run.set_channel(1, chan_cfg(primary=1))
    narrow = [0, 1, 8, 9, 10, 11, 12, 13, 14, 15]
    values = {0: "KP", 1: "KI", 8: "A", 9: "A2", 10: "Q0", 11: "Q1", 12: "Q2",
              13: "R", 14: "PLIM", 15: "AVG_LOG"}

    def sweep(first_frame, kp):
        for step, offset in enumerate(range(-10, 18, 2)):
            frame = first_frame + step // 2
            word = narrow[step % len(narrow)]
            if step % 2 == 0:
                run.gains_read(word, at=run.slot(frame, 0, offset), note="around channel 0 reads")
                kp += 4096
                run.gains_write(16 + 0, gains[1]["KP"], at=run.slot(frame, 0, offset + 40),
                                note="same KP[1]")
            else:
                run.gains_write(16 + word, gains[1][values[word]] & 0xFFFFFFFF,
                                at=run.slot(frame, 1, offset), note="same word into channel 1")
                run.gains_write(0, kp, at=run.slot(frame, 1, offset + 40),
                                note="new KP[0] for the next frame")
                run.gains_read(16 + word, at=run.slot(frame, 2, 30))
        return kp

    base = run.frame_of(run.cursor) + 4
    kp = sweep(base, gains[0]["KP"])
    frame = base + 7
    for index, offset in enumerate(range(-5, 6)):
        run.gains_read(bus.MONITOR_BASE + 4 + index % 4,
                       at=run.window(frame + index // 3, 16 + offset), note="turn of input 1")

    # wide limits of channel 1 while it clamps; the second pair waits
    frame += 4
    run.wide_write(16 + bus.GAINS_FWLIM, (1 << 30) + 0x123, at=run.at(frame, 300),
                   note="FWLIM[1]")
    run.wide_write(16 + bus.GAINS_ILIM, (1 << 29) + 0x77, at=run.at(frame, 400),
                   note="ILIM[1] pending")
    run.gains_read(16 + bus.GAINS_ILIM + 1, note="pending word")
    run.gains_write(16 + bus.GAINS_PN + 1, 0, at=run.at(frame + 3, 300), note="high word alone")
    run.gains_read(16 + bus.GAINS_PN)
    run.wide_write(16 + bus.GAINS_FWLIM, (1 << 33) + 0x5, at=run.at(frame + 5, 300),
                   note="FWLIM[1]")
    run.wide_write(bus.MONITOR_BASE, monitors[0][0] + 1, at=run.at(frame + 7, 300),
                   note="PNOM[0]")
    frame += 9

    # other cfg_clk phase: release one cycle later than a multiple of two
    assert_at = run.slot(frame + 1, 4, 40)
    release = assert_at + 41
    run.sys_reset(assert_at, release, note="moves the slot phase")
    sweep(4, kp)
    run.end(11)
    return run


def run_averager():
    run = Run("averager", """\
Frequency history through a full wrap of 128 samples in all four history
memories (channels 0, 2, 5 and 6), channel 3 sharing a memory with channel 2
at AVG_LOG 3, then holdover from the averager. Inputs 8 to 15, four of them
at 156.25 MHz with ratios 0x4001, 0x555, 0xAAA and 0x6001, one feeding
channel 7.""")
    slow = {9: (1000.0, 30.0), 10: (488.28125, -20.0), 11: (647.66839, 10.0),
            12: (200.0, -40.0)}
    for number, (period_ns, ppm) in slow.items():
        start_reference(run, number, 20, preset=(period_ns, 1, ppm), phase_fine=number * 5.5)
    monitors = {n: monitor_for(period_ns, 1, qual=1, timeout=3)
                for n, (period_ns, _) in slow.items()}
    gains = {0: default_gains(nominal_fine(488.28125, 1), KP=3 << 17, KI=3 << 9),
             2: default_gains(nominal_fine(1000.0, 1), KP=1 << 17, KI=1 << 9),
             5: default_gains(nominal_fine(488.28125, 1), KP=1 << 18, KI=1 << 10),
             6: default_gains(nominal_fine(1000.0, 1), KP=5 << 16, KI=5 << 8),
             3: default_gains(nominal_fine(647.66839, 1), KP=1 << 18, KI=1 << 10, AVG_LOG=3),
             7: default_gains(nominal_fine(6.4, 0x555), KP=1 << 16, KI=1 << 8)}

    # the wrap channels start first
    wrapping = {0: chan_cfg(primary=10),
                2: chan_cfg(primary=9, secondary=12, automatic=1),
                5: chan_cfg(primary=10),
                6: chan_cfg(primary=9)}
    run.configure({channel: gains[channel] for channel in wrapping},
                  {9: monitors[9], 10: monitors[10]})
    run.set_inputs(0x0600)
    for channel, config in wrapping.items():
        enable = run.set_channel(channel, config)
    # INIT, INIT and build-out, then 131 tracking updates
    wrap = run.frame_of(enable.cycle) + 134

    fast = {8: 0x4001, 13: 0x555, 14: 0xAAA, 15: 0x6001}
    for number, ratio in fast.items():
        monitors[number] = monitor_for(6.4, ratio, qual=1, timeout=8 if number > 8 else 16)
    run.configure({3: gains[3], 7: gains[7]},
                  {n: monitors[n] for n in (8, 11, 12, 13, 14, 15)})
    for number, ratio in fast.items():
        run.write(bus.ADDR_REF_RATIO + 4 * number, ratio)
    enable = run.set_inputs(0xFF00)
    for number in fast:
        start_reference(run, number, enable.cycle + 64, preset=(6.4, 1, 3.0 * number))
    run.set_channel(3, chan_cfg(primary=11))
    run.set_channel(7, chan_cfg(primary=13, estimator=1))
    base = run.frame_of(run.cursor)
    for frame in (base + 4, base + 12, base + 20):
        run.read(bus.ADDR_REF_QUALIFIED, at=run.at(frame, 400))
        run.read(bus.ADDR_REF_TOO_FAST)

    # the fast references stop once every input has qualified, and input 8
    # runs on to its second divided edge, 27 frames after the enable
    stop = run.at(base + 24, 350)
    run.scenario.segments.sort(key=lambda item: item.time_q)
    for number in (13, 14):
        run.reference_stop(number, stop)
    run.set_channel(7, chan_cfg(enable=0), frame=base + 25)
    run.set_inputs(0x9F00, frame=base + 25, channel=2, note="inputs 13 and 14 off")
    run.read(bus.ADDR_REF_QUALIFIED, at=run.at(base + 30, 400))
    run.read(bus.ADDR_REF_TOO_FAST)
    run.reference_stop(8, run.at(base + 31, 350))
    run.set_inputs(0x9E00, frame=base + 32, channel=2, note="input 8 off")

    # Input 15 divides by 0x6001, so that its counter has to reach bits 13
    # and 14. It runs on to its second divided edge, 41 frames after the
    # enable, which qualifies it.
    run.read(bus.ADDR_REF_QUALIFIED, at=run.at(base + 42, 400))
    run.reference_stop(15, run.at(base + 42, 450))
    run.set_inputs(0x1E00, frame=base + 43, channel=2, note="input 15 off")

    # holdover from the averager after the wrap
    for channel, config in wrapping.items():
        run.set_channel(channel, config | chan_cfg(enable=0, forced=1), frame=wrap)
    run.set_channel(3, chan_cfg(primary=11, forced=1), frame=wrap)
    run.end(wrap + 3)
    return run


def run_reset_sys():
    run = Run("reset_sys", """\
rst_n alone in mid-traffic: asserted in both sys_clk phases of cfg_clk, during
register traffic, during a gains write that waits for its u_gains cycle (it
must end in SLVERR and never reach the memory), and during the channel-state
write-back; an access in the first cycle after each release, read-back after.
Two-cycle pulses cut a gains read with a gains write queued behind it, and a
gains write with a read behind it. Last, rst_n in test mode, where every
synchronizer passes it through: an update due in the next cycle is dropped,
the frames restart in the cycle of the release, and all sixteen reference
domains start counting at the pin.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 20.0))
    start_reference(run, 2, 20, preset=(51.440329, 1, -7.0))
    monitors = {0: monitor_for(100.0, 1, qual=1), 2: monitor_for(51.440329, 1, qual=1)}
    gains = {0: default_gains(nominal_fine(100.0, 1), KP=1 << 21),
             1: default_gains(nominal_fine(51.440329, 1), KP=1 << 21)}
    run.configure(gains, monitors)
    run.write(bus.ADDR_ALARM_MASK, 0x3)
    run.set_inputs(0x5)
    run.set_channel(0, chan_cfg(primary=0))
    run.set_channel(1, chan_cfg(primary=2))
    frame = run.frame_of(run.cursor) + 4

    # reset 1: cfg_clk_o low, register traffic in flight
    assert_at = run.slot(frame, 3, 50)
    run.read(bus.ADDR_REF_ENABLE, at=assert_at - 6, note="in flight")
    run.write(bus.ADDR_CTRL, 0x20, note="during reset")
    run.sys_reset(assert_at, assert_at + 40, phase=PHASE_CFG_LOW, note="rst_n, cfg_clk_o low")
    run.read(bus.ADDR_ID, at=assert_at + 40, note="first access after reset")
    run.read(bus.ADDR_ALARM_MASK)
    run.read(bus.ADDR_CHAN + bus.CHAN_CFG)

    # reset 2: cfg_clk_o high, a gains write waiting for slot cycle 16
    frame = 6
    run.gains_write(16 + bus.GAINS_PLIM, 0x5A5A5A5A, at=run.slot(frame, 1, -3),
                    note="gains write cut by rst_n")
    assert_at = run.slot(frame, 1, 5)
    run.sys_reset(assert_at, assert_at + 30, phase=PHASE_CFG_HIGH, note="rst_n, cfg_clk_o high")
    run.gains_read(16 + bus.GAINS_PLIM, at=assert_at + 30, note="first access: old word")

    # reset 3: during the channel-state write-back at the end of slot 0
    frame = 6
    assert_at = run.slot(frame, 0, 88)
    run.sys_reset(assert_at, assert_at + 24, phase=PHASE_CFG_LOW, note="rst_n in write-back")
    run.write(bus.ADDR_REF_RATIO + 4 * 9, 3, at=assert_at + 24, note="first access")
    run.read(bus.ADDR_REF_RATIO + 4 * 9)
    run.read(bus.ADDR_CHAN + bus.CHAN_STATUS, at=run.slot(1, 4))

    # reset 4: a gains read waiting for slot cycle 16
    frame = 7
    run.gains_read(16 + bus.GAINS_KP, at=run.slot(frame, 2, -3), note="gains read cut by rst_n")
    assert_at = run.slot(frame, 2, 5)
    run.sys_reset(assert_at, assert_at + 20, phase=PHASE_CFG_HIGH, note="rst_n, read pending")
    run.gains_read(16 + bus.GAINS_KP, at=assert_at + 20, note="first access after reset")

    # reset 5: a gains read waits for slot cycle 16 and a gains write waits
    # behind it. The pulse is short, so the write is served after the release
    # and must still be refused.
    frame = 3
    run.write_read(bus.ADDR_GAINS + 4 * (16 + bus.GAINS_Q0), 0x0BADF00D, wvalid_delay=1,
                   accept_max=4, at=run.slot(frame, 3, -2), gap=GAINS_GAP,
                   note="read, then a write behind it")
    assert_at = run.slot(frame, 3, 11)
    run.sys_reset(assert_at, assert_at + 2, note="two-cycle rst_n pulse")
    run.gains_read(16 + bus.GAINS_Q0, at=assert_at + 30, note="the write never landed")

    # reset 6: the same with the write and the read accepted together, so that
    # the read waits behind the write
    frame = 2
    run.write_read(bus.ADDR_GAINS + 4 * (16 + bus.GAINS_Q1), 0x0BADF00D, at=run.slot(frame, 3, -2),
                   gap=GAINS_GAP, note="write, then a read behind it")
    assert_at = run.slot(frame, 3, 9)
    run.sys_reset(assert_at, assert_at + 2, note="two-cycle rst_n pulse")
    run.gains_read(16 + bus.GAINS_Q1, at=assert_at + 30, note="the write never landed")

    # reset 7, in test mode, where every synchronizer passes rst_n straight
    # through: the update due in the next cycle is not sent, and cycle 0 is
    # the cycle of the release. The reference domains count scan_clk edges
    # from the release until test_mode falls, then their own. Every input
    # has its first divided edge eight frames after cycle 0, and the first
    # monitor turn that sees it judges that edge's own timestamp, since the
    # turn in frame 0 found none. An input whose divided edges come two
    # cycles early or late, or more, does not qualify in frame 9.
    frame = 3
    for number in (0, 2):
        run.reference_stop(number, run.at(frame, 100))
    run.set_inputs(0, frame=frame, channel=2, note="inputs off")
    for number in range(16):
        run.write(bus.ADDR_REF_RATIO + 4 * number, TEST_RATIO, note="REF_RATIO[%d]" % number)

    # A few edges while disabled load the ratio, so the scan_clk edges before
    # the reset leave a count that the reset must clear.
    frame = run.frame_of(run.cursor) + 1
    for number in range(16):
        run.reference(number, run.at(frame, 100), TEST_PERIOD_NS)
        run.reference_stop(number, run.at(frame, 200))
    # The first divided edge lands 9 fine units past eight frames, so a
    # tolerance of 14 takes it and nothing that is two cycles off.
    pnom = nominal_fine(TEST_PERIOD_NS, TEST_RATIO)
    run.configure({}, {number: (pnom, 14, 1, TEST_FRAMES + 2) for number in range(16)})
    run.set_inputs(0xFFFF)
    frame = run.frame_of(run.cursor) + 1
    assert_at = run.slot(frame, 1, 95)
    run.test_mode(assert_at - 3, 1, note="test mode")
    run.sys_reset(assert_at, assert_at + 8, note="rst_n in test mode, an update due next")
    leave = assert_at + 8 + 6
    run.test_mode(leave, 0)
    counted = leave - run.epochs[-1]
    first = ((run.epochs[-1] + TEST_FRAMES * run.frame) * 64 + TEST_CODE
             - (TEST_RATIO - 1 - counted) * 512)
    for number in range(16):
        run.reference(number, first // 64, TEST_PERIOD_NS, phase_fine=first % 64)
    run.read(bus.ADDR_REF_QUALIFIED, at=run.at(TEST_FRAMES, 400), note="no edge judged yet")
    run.read(bus.ADDR_REF_QUALIFIED, at=run.at(TEST_FRAMES + 1, 400), note="every input qualified")
    run.end(TEST_FRAMES + 2)
    return run


def run_reset_cfg():
    run = Run("reset_cfg", """\
cfg_rst_n alone in mid-traffic: registers clear, channels and inputs stop,
memories survive; reconfiguration afterwards. Then both resets together from a
running state: cfg_clk_o stops low, the cfg_clk domain comes out clean and the
first access works. Then cfg_rst_n in test mode, which passes its
synchronizer: the next slot finds its channel disabled, and a write waiting
at the release is taken in the cycle after VALID. cfg_rst_n also meets a wide
pair as it is applied, and the next pair must still land whole. Both resets
released together in test mode leave the slave idle at once. Last, an input
enabled inside its own monitor turn is first judged two turns later.""")
    start_reference(run, 0, 20, preset=(100.0, 1, 20.0))
    start_reference(run, 2, 20, preset=(51.440329, 1, -7.0))
    monitors = {0: monitor_for(100.0, 1, qual=1), 2: monitor_for(51.440329, 1, qual=1)}
    gains = {0: default_gains(nominal_fine(100.0, 1), KP=1 << 21),
             1: default_gains(nominal_fine(51.440329, 1), KP=1 << 21)}
    run.configure(gains, monitors)
    run.write(bus.ADDR_CTRL, 40)
    run.set_inputs(0x5)
    run.set_channel(0, chan_cfg(primary=0))
    run.set_channel(1, chan_cfg(primary=2))
    frame = run.frame_of(run.cursor) + 4

    # cfg_rst_n alone, a read in flight
    assert_at = run.slot(frame, 4, 40)
    run.read(bus.ADDR_ID, at=assert_at - 3, flags=AXI_FLAG_UNCHECKED, note="cut")
    run.cfg_reset(assert_at, assert_at + 20, phase=PHASE_CFG_HIGH, note="cfg_rst_n alone")
    run.read(bus.ADDR_CTRL, at=assert_at + 20, note="first access after reset")
    run.read(bus.ADDR_REF_ENABLE)
    run.read(bus.ADDR_REF_RATIO + 4 * 3)
    run.read(bus.ADDR_CHAN + bus.CHAN_CFG)
    run.gains_read(bus.GAINS_KP, note="gains survive")
    run.set_inputs(0x5, frame=frame + 2, channel=0)
    run.set_channel(0, chan_cfg(primary=0), frame=frame + 2)
    run.set_channel(1, chan_cfg(primary=2), frame=frame + 2)

    # both resets
    frame += 9
    assert_at = run.slot(frame, 2, 30)
    run.both_reset(assert_at, assert_at + 36, note="both resets")
    run.read(bus.ADDR_ID, at=assert_at + 36, note="first access after both")
    run.read(bus.ADDR_CTRL)
    run.gains_read(bus.GAINS_KP, note="gains survive")
    run.set_inputs(0x5, frame=1, channel=0)
    run.set_channel(0, chan_cfg(primary=0), frame=1)
    run.set_channel(1, chan_cfg(primary=2, estimator=1), frame=1)

    # Test mode over channel 1's writes of p, f and d in frame 8, its last
    # tracking update. Every memory is held in test mode, so those words keep
    # the values of frame 7, and the holdover word of frame 9, which comes
    # from the estimator, shows whether the writes were dropped.
    run.test_mode(run.slot(8, 1, 87), 1, note="test mode over p, f and d of channel 1")
    run.test_mode(run.slot(8, 1, 90), 0)

    # cfg_rst_n in test mode, where it passes its synchronizer: asserted in
    # the last cycle before channel 0's slot, whose configuration sample must
    # already find the channel disabled, and released with a write waiting,
    # which is taken in the cycle after VALID. Register reads are left until
    # test mode ends, because their capture assumes cfg_clk at half sys_clk.
    frame = 8
    for number in (0, 2):
        run.reference_stop(number, run.at(frame, 100))
    run.set_inputs(0, frame=frame, channel=3, note="inputs off, channels hold")
    frame += 2
    assert_at = run.at(frame) - 1
    run.test_mode(assert_at - 2, 1, note="test mode")
    run.cfg_reset(assert_at, assert_at + 8, note="cfg_rst_n in test mode, channel 0 next")
    run.write(bus.ADDR_CTRL, 40, at=assert_at + 8, note="first access, in test mode")
    run.test_mode(assert_at + 16, 0)
    run.read(bus.ADDR_CTRL, at=assert_at + 24)
    run.read(bus.ADDR_CHAN + bus.CHAN_CFG)

    # cfg_rst_n, again in test mode so that it acts at a known edge, while a
    # wide pair is applied in window cycles 250 and 251. The cut pair's words
    # are left open, and the next pair must land whole.
    frame += 2
    for attempt, cycle in enumerate((248, 249, 250)):
        cut = bus.MONITOR_BASE + 4 * (13 + attempt)
        whole = bus.MONITOR_BASE + 4 * (10 + attempt)
        run.wide_write(cut, 0x5A5A00000000 + attempt, at=run.at(frame), note="pair to cut")
        run.test_mode(run.window(frame, cycle - 1), 1)
        run.cfg_reset(run.window(frame, cycle), run.window(frame, cycle) + 6,
                      note="cfg_rst_n in window cycle %d" % cycle)
        run.test_mode(run.window(frame, cycle) + 8, 0)
        run.wide_write(whole, 0x0000A5A5A5A5 + (attempt << 40), at=run.at(frame + 1),
                       note="pair after the cut")
        run.gains_read(whole, at=run.at(frame + 2))
        run.gains_read(whole + 1)
        frame += 3

    # both resets in test mode, released together with a write waiting: the
    # held divider must not hold the cfg_clk domain past the release
    assert_at = run.at(frame, 200)
    run.test_mode(assert_at - 2, 1, note="test mode")
    run.both_reset(assert_at, assert_at + 8, note="both resets in test mode")
    run.write(bus.ADDR_CTRL, 44, at=assert_at + 8, note="first access, in test mode")
    run.test_mode(assert_at + 16, 0)
    run.read(bus.ADDR_CTRL, at=assert_at + 24)

    # Input 0 is enabled inside its own monitor turn, which must then store
    # nothing, so that the next turn only stores. Its PNOM is the timestamp
    # of its first divided edge, which that next turn would otherwise judge
    # good against an empty snapshot.
    period_ns = 7 * SYS_PERIOD_NS
    enable_at = run.window(3)
    start = run.window(3, 16)
    # two edges release the domain's synchronizer, and the ratio's count follows
    edge_index = 2 + MIDTURN_RATIO - 1
    first = (start * 64 * ONE + edge_index * fine_period(period_ns)) >> 32
    pnom = first - run.epochs[-1] * 64
    run.write(bus.ADDR_REF_RATIO, MIDTURN_RATIO, at=run.at(1), note="REF_RATIO[0]")
    run.configure({}, {0: (pnom, 14, 1, 10)})
    if run.write(bus.ADDR_REF_ENABLE, 0x1, at=enable_at,
                 note="inside the turn of input 0").cycle != enable_at:
        raise ValueError("the enable of input 0 misses its monitor turn")
    run.reference_restart(0, start, period_ns)
    run.read(bus.ADDR_REF_QUALIFIED, at=run.at(4, 900), note="the turn after the enable stores")
    run.end(5)
    return run


def run_slow_drift(release=arith.RELEASE_1V2):
    run = Run("slow_drift", """\
Estimator of release 1.2: channel 0 tracks a reference with an edge every 40
frames at Q1 = 2^16 and Q2 = 2^32 - 1, where release 1.1 held its (f, d)
block between edges; channel 1 tracks a reference whose frequency rises by
about 1 ppm over the run, so that d, learned after the covariance step of the
128th update, carries into the fine word of f; both then hold over from the
estimator, so that f moves by d in every update.""")
    slow, drifting = 0, 1
    frame_ns = run.frame * SYS_PERIOD_NS
    slow_ns = offset_period(40 * frame_ns, 20.0)
    monitors = {slow: monitor_for(slow_ns, 1, qual=1, timeout=100),
                drifting: monitor_for(OFFSET_PERIOD_NS, 1, qual=2, timeout=2)}
    gains = {0: default_gains(nominal_fine(slow_ns, 1), KP=1 << 12, KI=1 << 4,
                              Q1=1 << 16, Q2=(1 << 32) - 1),
             1: default_gains(nominal_fine(OFFSET_PERIOD_NS, 1), KP=1 << 21, KI=1 << 15,
                              Q1=1 << 10, Q2=1 << 8, R=1 << 24)}

    run.configure(gains, monitors)
    enable = run.set_inputs(1 << slow | 1 << drifting)
    frame = run.frame_of(enable.cycle)
    run.slow_reference(slow, run.at(frame, 300), slow_ns)
    period = run.reference(drifting, run.at(frame, 400), OFFSET_PERIOD_NS)
    # about 1 ppm over the 1.5 x 10^4 edges of the run, since a drift that d
    # can hold moves the phase by less than a fine unit in a bench run
    run.reference_change(drifting, run.at(frame + 1, 400), period_q=period,
                         drift_q=-round(period * 7e-11))
    run.set_channel(0, chan_cfg(primary=slow, estimator=1), frame=frame + 1)
    run.set_channel(1, chan_cfg(primary=drifting, estimator=1), frame=frame + 1)

    run.set_channel(1, chan_cfg(primary=drifting, estimator=1, forced=1), frame=220)
    run.set_channel(0, chan_cfg(primary=slow, estimator=1, forced=1), frame=222)
    run.end(240)
    return run


def run_slow_drift_noise(release=arith.RELEASE_1V4):
    run = Run("slow_drift_noise", """\
Estimator with FW noise: channels 0 and 1 track in5, one edge every three
frames at +0.5 ppm, whose frequency rises by a further 0.01 ppm at each
edge and whose edges carry white phase noise of 2 fine units rms. d is
learned after the covariance step of the 128th update and moves through the
corrections after it. Three short forced holdovers and a last one show f and
d in the words; channel 1 has a small R and a large Q2, so its gains stay
high.""")
    number = 5
    frame_ns = run.frame * SYS_PERIOD_NS
    period_ns = offset_period(3 * frame_ns, 0.5)
    pn = nominal_fine(period_ns, 1)
    monitors = {number: monitor_for(period_ns, 1, qual=1, timeout=5, tolerance_ppm=200.0)}
    gains = {0: default_gains(pn, KP=(1 << 23) - 1, KI=1 << 18, Q1=1 << 12, Q2=1 << 10,
                              R=1 << 30),
             1: default_gains(pn, KP=1 << 22, KI=1 << 17, Q1=1 << 20, Q2=1 << 24,
                              R=1 << 16)}
    run.configure(gains, monitors)
    enable = run.set_inputs(1 << number)
    frame = run.frame_of(enable.cycle)
    end = 400
    noisy_reference(run, number, run.at(frame, 300), period_ns, -0.01, 2.0,
                    run.window(end, 100), seed=14)
    tracking = chan_cfg(primary=number, estimator=1)
    for channel in (0, 1):
        run.set_channel(channel, tracking, frame=frame + 1)
    for start, length in ((200, 3), (260, 4), (330, 2), (388, 12)):
        for channel in (0, 1):
            run.set_channel(channel, tracking | chan_cfg(forced=1), frame=start - 1)
        if start + length < end:
            for channel in (0, 1):
                run.set_channel(channel, tracking, frame=start + length - 1)
    run.end(end)
    return run


def run_gains_pair(release=arith.RELEASE_1V4):
    run = Run("gains_pair", """\
A written while channels track and while they hold over: channels 2 and 3
(holdover from the estimator) and 4 and 5 (from the averager) are two pairs
of twins on in1, one edge every two frames, and every channel takes each new
A at the same phase of its own slot, from 60 cycles before the slot to 30
after it. Every HOLD update has a PLIM bracket, the first twin's one below
the least PLIM that keeps the model's phase alarm low and the second's that
limit, so the alarms pin p and P00 of every update. From release 1.4 A2 is
formed from the A of the same update, and writes of the A2 word that do not
match A change nothing but its read-back.""")
    frame_ns = run.frame * SYS_PERIOD_NS
    period_ns = offset_period(2 * frame_ns, 40.0)
    pairs = ((2, 3), (4, 5))
    channels = [channel for pair in pairs for channel in pair]
    # R at its largest keeps P11 above 2^24 through the holdover and Q0 is
    # 0, so that A2 x P11H moves P00 by more than its rounding
    estimator = dict(KP=1 << 21, KI=1 << 15, A=BRACKET_A, A2=BRACKET_A * BRACKET_A >> 16,
                     Q0=0, Q1=0x00015A5B, Q2=0x0000002B, R=0xFFFFFFFF)
    gains = {channel: default_gains(nominal_fine(period_ns, 1), **estimator)
             for channel in channels}
    run.configure(gains, {1: monitor_for(period_ns, 1, qual=1, timeout=3)})
    enable = run.set_inputs(1 << 1)
    run.reference(1, run.at(run.frame_of(enable.cycle), 800), period_ns)
    tracking = {channel: chan_cfg(primary=1, estimator=int(channel < 4)) for channel in channels}
    for channel in channels:
        run.set_channel(channel, tracking[channel])
    base = run.frame_of(run.cursor) + 8
    bracket = []

    def write_a(frame, offset, value, word=bus.GAINS_A):
        name = "A" if word == bus.GAINS_A else "A2"
        for channel in channels:
            run.gains_write(16 * channel + word, value & 0xFFFFFFFF,
                            at=run.slot(frame, channel, offset),
                            note="%s[%d] at slot cycle %d" % (name, channel, offset))

    def plim_bracket(frame):
        run.wait_until(run.at(frame, 700))
        run.read_status(channels, what=("status",))
        for channel in channels:
            bracket.append((frame + 1, channel, run.gains_write(
                16 * channel + bus.GAINS_PLIM, 0, at=run.at(frame, 840),
                note="PLIM[%d] for frame %d" % (channel, frame + 1))))

    # Tracking: each A lands between the reads of two updates, some of them
    # prediction-only updates, whose p the holdover starts from. A is large
    # enough that A2 formed from the previous update's A, or wrapped instead
    # of saturated above 741,455, moves a third or more of the brackets.
    changes = ((-30, 0x00060000), (2, 0x000C0000), (-2, -0x00090000), (12, 0x00018D37),
               (30, 0x000B5000), (-60, 0x00030000))
    for step, (offset, value) in enumerate(changes):
        write_a(base + step, offset, value)
    write_a(base + 6, 20, 0x7FFFFF, word=bus.GAINS_A2)

    # forced holdover, A moved at other phases of the slot
    hold = base + 8
    length = 12
    for channel in channels:
        run.set_channel(channel, tracking[channel] | chan_cfg(forced=1), frame=hold - 1)
    plim_bracket(hold - 1)
    hold_changes = {1: (3, 0x00070000), 4: (-22, -0x000C8000), 7: (-3, 0x00020000),
                    10: (10, 0x000A0000)}
    for frame in range(hold, hold + length):
        step = frame - hold
        if step in hold_changes:
            write_a(frame, *hold_changes[step])
        if step == 5:
            write_a(frame, 8, 0, word=bus.GAINS_A2)
        if frame + 1 < hold + length:
            plim_bracket(frame)
    for channel in channels:
        run.set_channel(channel, tracking[channel], frame=hold + length - 1)
    run.gains_read(16 * channels[0] + bus.GAINS_A2, at=run.at(hold + length, 700),
                   note="A2 reads back as written")
    run.gains_read(16 * channels[0] + bus.GAINS_A)
    run.end(hold + length + 4)

    # PLIM from the model's alarm limit of the same update
    limits = {(update.frame, update.channel): update.alarm_limit
              for update in Engine(run.scenario, release).run().updates
              if update.kind == "hold"}
    for frame, channel, op in bracket:
        pair = next(pair for pair in pairs if channel in pair)
        limit = limits.get((frame, channel))
        if limit is None or limit != limits.get((frame, pair[1 - pair.index(channel)])):
            raise ValueError("the twins' alarm limits differ or none exists in frame %d" % frame)
        op.data = (limit - 1 if channel == pair[0] else limit) & 0xFFFFFFFF
    return run

def noisy_reference(run, number, start_cycle, period_ns, drift_ppm_per_edge, noise_fine,
                    end_cycle, seed, burst=4, burst_ns=2000.0):
    """A slow reference whose period drifts and whose edges carry white phase noise.

    A short burst releases the domain's synchronizer, as in slow_reference.
    Each main edge then has a segment of its own, whose step puts the edge
    on its drifting position plus fresh noise. Returns the number of main
    edges."""
    burst_q = fine_period(burst_ns)
    period = fine_period(period_ns)
    drift = int(round(period * drift_ppm_per_edge * 1e-6))
    start = start_cycle * 64 * ONE
    run.scenario.segments.append(Segment(number, SEGMENT_START, start, burst_q))

    random = Random(seed)
    last_burst = start + (burst - 1) * burst_q
    clean = last_burst
    spacing = period
    time_q = last_burst + burst_q // 2
    expected = last_burst + burst_q
    edges = 0
    while True:
        clean += spacing
        spacing += drift
        target = clean + int(round(random.gauss(0.0, noise_fine) * ONE))
        if target >> 32 >= end_cycle * 64:
            return edges
        run.scenario.segments.append(
            Segment(number, SEGMENT_CONTINUE, time_q, period, 0, target - expected))
        time_q = expected = target + period
        edges += 1


RUNS = {
    "workload": run_workload,
    "registers": run_registers,
    "switch": run_switch,
    "holdover": run_holdover,
    "monitor": run_monitor,
    "saturation": run_saturation,
    "finecode": None,
    "rates": run_rates,
    "gains_access": run_gains_access,
    "averager": run_averager,
    "reset_sys": run_reset_sys,
    "reset_cfg": run_reset_cfg,
}

# Runs written for one release only
RELEASE_RUNS = {arith.RELEASE_1V2: {"slow_drift": run_slow_drift},
                arith.RELEASE_1V4: {"slow_drift": run_slow_drift,
                                    "slow_drift_noise": run_slow_drift_noise,
                                    "gains_pair": run_gains_pair},
                arith.RELEASE_1V5: {"fw_capture": run_fw_capture,
                                    "switch_upper": run_switch_upper,
                                    "slow_drift": run_slow_drift,
                                    "slow_drift_noise": run_slow_drift_noise,
                                    "gains_pair": run_gains_pair,
                                    **REPAIR_RUNS}}


def runs_of(release):
    return list(RUNS) + list(RELEASE_RUNS.get(release, {}))


def build_finecode():
    """Chooses the sweep period whose sampled codes cover all 64 and the k+4 edges."""
    best = None
    for period in sweep_periods():
        run = run_finecode(period)
        result = Engine(run.scenario).run()
        stats = result.stats
        score = (stats["codes"], min(stats["boundary_included"], stats["boundary_excluded"]))
        if best is None or score > best[0]:
            best = (score, period)
        if stats["codes"] == 64 and min(stats["boundary_included"],
                                        stats["boundary_excluded"]) >= 4:
            return run
    return run_finecode(best[1])


def build(name, release):
    previous, Offsets.release = Offsets.release, release
    try:
        return build_run(name, release)
    finally:
        Offsets.release = previous


def build_run(name, release):
    if name == "finecode":
        return build_finecode()
    if name == "holdover":
        return run_holdover(release)
    if name == "saturation":
        return run_saturation(release)
    if name in RELEASE_RUNS.get(release, {}):
        return RELEASE_RUNS[release][name](release)
    return RUNS[name]()


def generate(names, directory, quiet=False, release=arith.RELEASE_1V0):
    command = "python3 -m model.gen_cases"
    if release != arith.RELEASE_1V0:
        command += " --release " + release
    failures = 0
    for name in names:
        try:
            run = build(name, release)
            engine = Engine(run.scenario, release)
            result = engine.run()
        except AmbiguousStimulus as error:
            print("%-13s ambiguous stimulus: %s" % (name, error))
            failures += 1
            continue
        paths = write_case(directory, run.scenario, engine.bus.epochs, result.updates,
                           command)
        sizes = "/".join("%.1f" % (os.path.getsize(path) / 1024) for path in paths)
        stats = result.stats
        if not quiet:
            print("%-13s %6d cycles %4d updates %3d AXI  kB %-9s track %d predict %d "
                  "buildout %d hold %d  codes %d  k+4 %d/%d  clamps FW %d I %d"
                  % (name, run.scenario.end_cycle, len(result.updates), len(run.scenario.axi),
                     sizes, stats["track"], stats["predict"], stats["buildout"],
                     stats["hold"], stats["codes"], stats["boundary_included"],
                     stats["boundary_excluded"], stats["fw_clamped"], stats["i_clamped"]))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--release", choices=arith.RELEASES, default=arith.RELEASE_1V0,
                        help="estimator of this release (default 1.0)")
    parser.add_argument("--out", help="output folder (default: that of the release)")
    args = parser.parse_args(argv)
    names = args.runs or runs_of(args.release)
    unknown = [name for name in names if name not in runs_of(args.release)]
    if unknown:
        parser.error("unknown runs: " + ", ".join(unknown))
    out = args.out or RELEASE_CASES[args.release]
    os.makedirs(out, exist_ok=True)
    return 1 if generate(names, out, release=args.release) else 0


if __name__ == "__main__":
    sys.exit(main())
