# ============================================================================
# gen_repairs.py - bench runs of the release 1.5 repairs
# ============================================================================
"""Runs registered as release 1.5 runs by gen_cases.py.

The testbench keeps checks of its own in these runs (tb/troyes_dpll_tb.sv,
section "Run checks"), which hold whatever the expected data say. The run
names, channels and figures that those checks use are fixed here and there
alike."""

from . import bus
from .builder import SYS_PERIOD_NS, Run, chan_cfg, default_gains

FINE_PER_FRAME = 1024 * 64

# ----------------------------------------------------------------------------
# repair_sign
# ----------------------------------------------------------------------------

# A reference 20 ppm fast, so its divided period is PN / (1 + 20 ppm). PN is
# two frames, where a PN of twenty frames would take the run past 600 frames.
SIGN_OFFSET = 20e-6
SIGN_PN_FRAMES = 2
SIGN_EDGES = 100


def run_repair_sign(release):
    run = Run("repair_sign", """\
Sign of the frequency word: channel 0 tracks in0, whose frequency is 20 ppm
above nominal (divided period PN / (1 + 20 ppm), PN two frames), for 100
edges with KP = 2^23 - 1 and KI = 81,919. Its word must move towards
+20 ppm (+5.63 x 10^9 FW units).""")
    pn = SIGN_PN_FRAMES * FINE_PER_FRAME
    limit = (1 << 47) - 1
    gains = default_gains(pn, KP=(1 << 23) - 1, KI=81919, FWLIM=limit, ILIM=limit, R=64)
    run.configure({0: gains}, {0: (pn, 400, 2, 30)})
    enable = run.set_inputs(0x1)
    period_ns = pn / 64 * SYS_PERIOD_NS / (1 + SIGN_OFFSET)
    run.reference(0, run.at(run.frame_of(enable.cycle), 300), period_ns)
    start = run.frame_of(run.set_channel(0, chan_cfg(primary=0, estimator=1)).cycle)
    run.end(start + 4 + SIGN_PN_FRAMES * (SIGN_EDGES + 2))
    return run


# ----------------------------------------------------------------------------
# repair_average
# ----------------------------------------------------------------------------

# in0 at 0.93 frame, 30 ppm short of PN. ILIM holds the integrator at that
# offset and KP is small, so the words stay within a few thousand FW units
# of it once the loop has pulled in.
AVERAGE_PN = round(0.93 * FINE_PER_FRAME)
AVERAGE_SHORT = 30e-6
AVERAGE_SETTLE = 8
AVERAGE_LONG = 8
# AVG_LOG falls to 0, where a sample is its interval's sum unshifted, so a
# sample of a whole wrapped interval lies far outside the words even beside
# the zeros that INIT leaves in the history.
AVERAGE_LOW = 0
# The history's count is eight bits, so a sample that waits for it to wrap
# comes 256 updates after AVG_LOG 7 was written.
AVERAGE_WRAP = 256


def run_repair_average(release):
    run = Run("repair_average", """\
AVG_LOG lowered on a running channel: channel 0 tracks in0 (divided period
0.93 frame, 30 ppm short of PN) at AVG_LOG 0, then AVG_LOG is written 7 and,
eight updates later, 0. 262 updates after AVG_LOG 7 the channel is forced
into holdover from the averager, whose first word must lie within the range
of the words that the channel sent before it.""")
    offset_fw = round(AVERAGE_SHORT * (1 << 48))
    gains = default_gains(AVERAGE_PN, KP=1 << 10, KI=(1 << 23) - 1, ILIM=offset_fw)
    run.configure({0: gains}, {0: (AVERAGE_PN, 1 + int(AVERAGE_PN * 200e-6), 2, 3)})
    enable = run.set_inputs(0x1)
    period_ns = AVERAGE_PN * (1 - AVERAGE_SHORT) / 64 * SYS_PERIOD_NS
    run.reference(0, run.at(run.frame_of(enable.cycle), 300), period_ns)
    tracking = chan_cfg(primary=0)
    start = run.frame_of(run.set_channel(0, tracking).cycle)

    average = start + 3 + AVERAGE_SETTLE
    run.gains_write(bus.GAINS_AVG_LOG, 7, at=run.at(average, 500), note="AVG_LOG[0] 7")
    run.gains_write(bus.GAINS_AVG_LOG, AVERAGE_LOW, at=run.at(average + AVERAGE_LONG, 500),
                    note="AVG_LOG[0] %d with eight words in the interval" % AVERAGE_LOW)
    hold = average + AVERAGE_WRAP + 6
    run.set_channel(0, tracking | chan_cfg(forced=1), frame=hold, note="forced holdover")
    run.end(hold + 3)
    return run


# ----------------------------------------------------------------------------
# repair_enable
# ----------------------------------------------------------------------------

# Channels whose enable is written around the first cycle of their slot, and
# the issue cycle of each write from that cycle. A write issued in slot cycle
# 2n - 1 or 2n - 2 is accepted in slot cycle 2n + 2, so these are accepted
# from six cycles before the slot to six after it, the fourth in slot cycle 0.
ENABLE_CHANNELS = (0, 1, 2, 4, 5, 6, 7)
ENABLE_OFFSETS = (-9, -7, -5, -3, -1, 1, 3)

# in3 at 1000 cycles, ratio 1, tracked by channel 3 with KP = 1 and KI = 0
RATIO_INPUT = 3
RATIO_PERIOD = 1000

# Channel 3 is disabled and enabled again between two samples of its
# CHAN_CFG, by writes issued this many cycles after its slot starts
REENABLE_CHANNEL = 3
REENABLE_OFF = 300
REENABLE_ON = 400


def run_repair_enable(release):
    run = Run("repair_enable", """\
Enables written at the edge of a slot, and a ratio written after an enable.
Channels 0 to 2 and 4 to 7 track in0 (20 cycles) and are disabled; two
frames later each is enabled by a write issued a few cycles around the first
cycle of its own slot. The first word of every channel after its enable must
be 0. Channel 3 tracks in3 (1000 cycles, ratio 1) with PN its exact period,
KP = 1 and KI = 0, so its word is its phase error and stays 0. Channel 3 is
disabled and enabled again 100 cycles apart in the middle of one frame,
between two samples of its CHAN_CFG, so its next slot starts INIT and it
sends nothing for two updates, then 0. in3 is disabled and enabled, and
REF_RATIO[3] is written 2 right after the enable, which must leave in3 at
ratio 1 until its next enable. Last, REF_RATIO[3] is written 1, rst_n is
pulsed, which takes that ratio, and REF_RATIO[3] is written 2 right after
the release, which must leave in3 at ratio 1.""")
    period = 20 * 64
    pn3 = RATIO_PERIOD * 64
    gains = {channel: default_gains(period, KP=1 << 20, KI=1 << 12)
             for channel in ENABLE_CHANNELS}
    gains[3] = default_gains(pn3, KP=1, KI=0)
    run.configure(gains, {0: (period, 8, 1, 3),
                          RATIO_INPUT: (pn3, pn3 + 6000, 1, 4)})
    enable = run.set_inputs(0x9)
    first = run.frame_of(enable.cycle)
    run.reference(0, run.at(first, 300), 20 * SYS_PERIOD_NS * (1 + 2e-6))
    run.reference(RATIO_INPUT, run.at(first, 310), RATIO_PERIOD * SYS_PERIOD_NS)
    for channel in ENABLE_CHANNELS:
        run.set_channel(channel, chan_cfg(primary=0))
    run.set_channel(3, chan_cfg(primary=RATIO_INPUT))

    # enables around slot cycle 0
    frame = run.frame_of(run.cursor) + 12
    for channel in ENABLE_CHANNELS:
        run.set_channel(channel, 0, frame=frame, note="CHAN_CFG[%d] off" % channel)
    for channel, offset in zip(ENABLE_CHANNELS, ENABLE_OFFSETS):
        op = run.write(bus.ADDR_CHAN + 16 * channel, chan_cfg(primary=0),
                       at=run.slot(frame + 2, channel, -40),
                       note="CHAN_CFG[%d] on, issued in slot cycle %d" % (channel, offset))
        op.stim_cycle = run.slot(frame + 2, channel, offset)

    # channel 3 off and on within one frame
    frame += 8
    tracking = chan_cfg(primary=RATIO_INPUT)
    run.write(bus.ADDR_CHAN + 16 * REENABLE_CHANNEL, 0,
              at=run.slot(frame, REENABLE_CHANNEL, REENABLE_OFF),
              note="CHAN_CFG[%d] off after its slot start" % REENABLE_CHANNEL)
    run.write(bus.ADDR_CHAN + 16 * REENABLE_CHANNEL, tracking,
              at=run.slot(frame, REENABLE_CHANNEL, REENABLE_ON),
              note="CHAN_CFG[%d] on before its next slot start" % REENABLE_CHANNEL)
    if run.cursor >= run.slot(frame + 1, REENABLE_CHANNEL, -40):
        raise ValueError("CHAN_CFG[%d] is enabled after its next slot start" % REENABLE_CHANNEL)

    # in3 off and on, then its ratio
    frame += 8
    run.set_inputs(0x1, frame=frame, channel=4, note="in3 off")
    edge = run.at(first, 310) + RATIO_PERIOD
    while edge < run.slot(frame + 2, 4, 40):
        edge += RATIO_PERIOD
    enable = run.write(bus.ADDR_REF_ENABLE, 0x9, at=edge + 2, gap=14, note="in3 on")
    run.write(bus.ADDR_REF_RATIO + 4 * RATIO_INPUT, 2, note="REF_RATIO[3] 2 after the enable")
    run.read(bus.ADDR_REF_RATIO + 4 * RATIO_INPUT)
    if run.cursor >= edge + RATIO_PERIOD - 100:
        raise ValueError("REF_RATIO[3] is written after the next edge of in3")

    # Ratio 1 again for the sys reset, which takes it, and 2 right after
    # its release
    frame = run.frame_of(enable.cycle) + 10
    run.write(bus.ADDR_REF_RATIO + 4 * RATIO_INPUT, 1, at=run.at(frame, 300),
              note="REF_RATIO[3] 1, for the next sys reset")
    while edge < run.at(frame + 1, 300):
        edge += RATIO_PERIOD
    run.sys_reset(edge + 2, edge + 42, note="rst_n with in3 enabled")
    run.write(bus.ADDR_REF_RATIO + 4 * RATIO_INPUT, 2, at=edge + 42,
              note="REF_RATIO[3] 2 right after rst_n")
    run.read(bus.ADDR_REF_RATIO + 4 * RATIO_INPUT)
    if run.cursor >= edge + RATIO_PERIOD - 100:
        raise ValueError("REF_RATIO[3] is written after the next edge of in3")
    run.end(10)
    return run


# ----------------------------------------------------------------------------
# repair_pairs
# ----------------------------------------------------------------------------

# Channels whose PN high word is written around window cycle 250, and the
# issue cycle of each write from that cycle, accepted in window cycles 246,
# 248, 250 and 252
PAIR_CHANNELS = (0, 1, 2, 3)
PAIR_OFFSETS = (-7, -5, -3, -1)

# Issue cycles of the enables after cfg_rst_n, accepted from four cycles
# before the slot to two after it
REENABLE_OFFSETS = (-7, -5, -3, -1)
PAIR_PERIOD = 30 * 64

# The pair that cfg_rst_n meets: PNOM of input 10, read back after it
KEPT_WORD = bus.MONITOR_BASE + 4 * 10
KEPT_OLD = 0x00001D2C14D2
KEPT_NEW = 0x00005A5AA3CC904C


def run_repair_pairs(release):
    run = Run("repair_pairs", """\
Wide pairs: channels 0 to 3 track in0 (30 cycles) with PN its exact period,
KP = 1 and KI = 0, so that each word is the phase error, 0 with the old PN
and saturated (2^23 in size) with the new one. For each channel in turn PN's
low word is written P + 5 and its high word 1, issued a few cycles around
window cycle 250; every word must be 0 or saturated. Then PNOM of input 10
is written as a
pair, cfg_rst_n alone is pulsed before the pair's window, and both words
must read back as written. Last, in0 and the channels, which cfg_rst_n
disabled, are enabled again, each channel's enable issued a few cycles
around the first cycle of its slot; the first word after it must be 0.""")
    gains = {channel: default_gains(PAIR_PERIOD, KP=1, KI=0) for channel in PAIR_CHANNELS}
    run.configure(gains, {0: (PAIR_PERIOD, 8, 1, 3)})
    run.wide_write(KEPT_WORD, KEPT_OLD, note="PNOM[10] old")
    enable = run.set_inputs(0x1)
    run.reference(0, run.at(run.frame_of(enable.cycle), 300), 30 * SYS_PERIOD_NS)
    for channel in PAIR_CHANNELS:
        run.set_channel(channel, chan_cfg(primary=0))

    # PN pairs that complete around window cycle 250
    frame = run.frame_of(run.cursor) + 6
    for channel, offset in zip(PAIR_CHANNELS, PAIR_OFFSETS):
        word = 16 * channel + bus.GAINS_PN
        run.gains_write(word, PAIR_PERIOD + 5, at=run.at(frame, 300),
                        note="PN[%d] low, P + 5" % channel)
        op = run.gains_write(word + 1, 1, at=run.window(frame, 270),
                             note="PN[%d] high, issued in window cycle %d" % (channel, 250 + offset))
        op.stim_cycle = run.window(frame, 250 + offset)
        frame += 2

    # a completed pair that cfg_rst_n alone meets
    frame += 2
    run.wide_write(KEPT_WORD, KEPT_NEW, at=run.at(frame), note="PNOM[10] new")
    if run.cursor > run.window(frame, 150):
        raise ValueError("the PNOM[10] pair ends after cfg_rst_n")
    run.cfg_reset(run.window(frame, 200), run.window(frame, 210),
                  note="cfg_rst_n alone before the pair's window")
    run.gains_read(KEPT_WORD, at=run.at(frame + 2, 300), note="PNOM[10] low")
    run.gains_read(KEPT_WORD + 1, note="PNOM[10] high")

    # enables after cfg_rst_n around slot cycle 0, from the state kept
    run.set_inputs(0x1, frame=frame + 3)
    for channel, offset in zip(PAIR_CHANNELS, REENABLE_OFFSETS):
        op = run.write(bus.ADDR_CHAN + 16 * channel, chan_cfg(primary=0),
                       at=run.slot(frame + 4, channel, -40),
                       note="CHAN_CFG[%d] on, issued in slot cycle %d" % (channel, offset))
        op.stim_cycle = run.slot(frame + 4, channel, offset)
    run.end(frame + 8)
    return run


REPAIR_RUNS = {"repair_sign": run_repair_sign,
               "repair_average": run_repair_average,
               "repair_enable": run_repair_enable,
               "repair_pairs": run_repair_pairs}
