# ============================================================================
# builder.py - functions that lay out a bench run in frames
# ============================================================================

from . import bus
from .scenario import (AXI_READ, AXI_WRITE, AXI_WRITE_READ, ONE, PHASE_ANY,
                       PIN_ALARM_CHECK, PIN_BOTH_RST, PIN_CFG_RST, PIN_RST,
                       PIN_SYNTH_STATUS, PIN_TEST_MODE, SEGMENT_CONTINUE,
                       SEGMENT_START, SEGMENT_STOP, START_RELEASE_CYCLE, AxiOp,
                       PinOp, Scenario, Segment, test_mode_at)

SYS_PERIOD_NS = 7.518

REGISTER_GAP = 16
GAINS_GAP = 40
WIDE_LOW_OFFSET = 272
WIDE_HIGH_OFFSET = 312


def fine_period(period_ns):
    """Q32 fine units of a period given in nanoseconds."""
    return int(round(period_ns / SYS_PERIOD_NS * 64 * ONE))


def chan_cfg(enable=1, primary=0, secondary=0, automatic=0, forced=0, estimator=0):
    return (enable | primary << 4 | secondary << 8 | automatic << 12 | forced << 13
            | estimator << 14)


def default_gains(pn, **changes):
    gains = {
        "KP": 1 << 18, "KI": 1 << 12, "PN": pn,
        "FWLIM": 1 << 40, "ILIM": 1 << 40,
        "A": 1 << 16, "A2": 1 << 16,
        "Q0": 1 << 20, "Q1": 1 << 16, "Q2": 1 << 4, "R": 1 << 20,
        "PLIM": 0xFFFFFFFF, "AVG_LOG": 0,
    }
    gains.update(changes)
    return gains


GAINS_NARROW = [("KP", bus.GAINS_KP), ("KI", bus.GAINS_KI), ("A", bus.GAINS_A),
                ("A2", bus.GAINS_A2), ("Q0", bus.GAINS_Q0), ("Q1", bus.GAINS_Q1),
                ("Q2", bus.GAINS_Q2), ("R", bus.GAINS_R), ("PLIM", bus.GAINS_PLIM),
                ("AVG_LOG", bus.GAINS_AVG_LOG)]
GAINS_WIDE = [("PN", bus.GAINS_PN), ("FWLIM", bus.GAINS_FWLIM), ("ILIM", bus.GAINS_ILIM)]


class Run:
    def __init__(self, name, description, channels=8):
        self.scenario = Scenario(name, channels=channels, description=description)
        self.channels = channels
        self.frame = self.scenario.frame
        self.epochs = [START_RELEASE_CYCLE + 2]
        self.cursor = self.epochs[0] + 8
        self.pins(START_RELEASE_CYCLE, PIN_BOTH_RST, 1, note="power-up release")

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def at(self, frame, offset=0, epoch=-1):
        return self.epochs[epoch] + frame * self.frame + offset

    def slot(self, frame, channel, offset=0, epoch=-1):
        return self.at(frame, 96 * channel + offset, epoch)

    def window(self, frame, offset=0, epoch=-1):
        return self.at(frame, 96 * self.channels + offset, epoch)

    def frame_of(self, cycle, epoch=-1):
        return (cycle - self.epochs[epoch]) // self.frame

    def wait_until(self, cycle):
        self.cursor = max(self.cursor, cycle)

    def end(self, frame, epoch=-1):
        self.scenario.end_cycle = self.window(frame, 100, epoch)

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    def pins(self, cycle, kind, value=0, phase=PHASE_ANY, note=""):
        self.scenario.pins.append(PinOp(cycle, kind, value, phase, note))

    def epoch_after(self, release_cycle):
        # In test mode the synchronizer is passed by, so cycle 0 is the
        # cycle in which the pin rises.
        if test_mode_at(self.scenario.pins, release_cycle):
            return release_cycle
        return release_cycle + 2

    def sys_reset(self, assert_cycle, release_cycle, phase=PHASE_ANY, note=""):
        self.pins(assert_cycle, PIN_RST, 0, phase, note)
        self.pins(release_cycle, PIN_RST, 1)
        self.epochs.append(self.epoch_after(release_cycle))

    def cfg_reset(self, assert_cycle, release_cycle, phase=PHASE_ANY, note=""):
        self.pins(assert_cycle, PIN_CFG_RST, 0, phase, note)
        self.pins(release_cycle, PIN_CFG_RST, 1)

    def both_reset(self, assert_cycle, release_cycle, note=""):
        self.pins(assert_cycle, PIN_BOTH_RST, 0, note=note)
        self.pins(release_cycle, PIN_BOTH_RST, 1)
        self.epochs.append(self.epoch_after(release_cycle))

    def test_mode(self, cycle, value, note=""):
        self.pins(cycle, PIN_TEST_MODE, value, note=note)

    def synth_status(self, cycle, value):
        self.pins(cycle, PIN_SYNTH_STATUS, value)

    def alarm_check(self, cycle, note=""):
        self.pins(cycle, PIN_ALARM_CHECK, 0, note=note)

    # ------------------------------------------------------------------------
    # References
    # ------------------------------------------------------------------------

    def reference(self, number, start_cycle, period_ns, drift_ppm_per_edge=0.0,
                  phase_fine=0.0):
        period = fine_period(period_ns)
        drift = int(round(period * drift_ppm_per_edge * 1e-6))
        start = start_cycle * 64 * ONE + int(round(phase_fine * ONE))
        self.scenario.segments.append(
            Segment(number, SEGMENT_START, start, period, drift))
        return period

    def slow_reference(self, number, start_cycle, period_ns, burst=4, burst_ns=2000.0):
        """A slow reference that starts with a short burst of edges.

        The burst releases the reference-domain reset synchronizer, so the
        first counted edge does not wait for whole periods."""
        burst_q = fine_period(burst_ns)
        start = start_cycle * 64 * ONE
        self.scenario.segments.append(Segment(number, SEGMENT_START, start, burst_q))
        step = fine_period(period_ns) - burst_q
        self.scenario.segments.append(
            Segment(number, SEGMENT_CONTINUE, start + (burst - 1) * burst_q + burst_q // 2,
                    fine_period(period_ns), 0, step))

    def reference_change(self, number, cycle, period_ns=None, period_q=None,
                         step_fine=0.0, drift_q=0):
        if period_q is None:
            period_q = fine_period(period_ns)
        self.scenario.segments.append(
            Segment(number, SEGMENT_CONTINUE, cycle * 64 * ONE, period_q, drift_q,
                    int(round(step_fine * ONE))))

    def reference_stop(self, number, cycle):
        self.scenario.segments.append(Segment(number, SEGMENT_STOP, cycle * 64 * ONE))

    def reference_restart(self, number, cycle, period_ns, phase_fine=0.0):
        self.scenario.segments.append(
            Segment(number, SEGMENT_START, cycle * 64 * ONE + int(round(phase_fine * ONE)),
                    fine_period(period_ns)))

    # ------------------------------------------------------------------------
    # AXI
    # ------------------------------------------------------------------------

    def axi(self, kind, addr, data=0, at=None, gap=REGISTER_GAP, strb=0xF, note="", **timing):
        cycle = self.cursor if at is None else max(at, self.cursor)
        op = AxiOp(cycle, kind, addr, data & 0xFFFFFFFF, strb, note=note, **timing)
        self.scenario.axi.append(op)
        self.cursor = cycle + gap
        return op

    def write(self, addr, data, **kw):
        return self.axi(AXI_WRITE, addr, data, **kw)

    def read(self, addr, **kw):
        return self.axi(AXI_READ, addr, **kw)

    def write_read(self, addr, data, **kw):
        return self.axi(AXI_WRITE_READ, addr, data, **kw)

    def gains_write(self, word, value, **kw):
        kw.setdefault("gap", GAINS_GAP)
        return self.write(bus.ADDR_GAINS + 4 * word, value, **kw)

    def gains_read(self, word, **kw):
        kw.setdefault("gap", GAINS_GAP)
        return self.read(bus.ADDR_GAINS + 4 * word, **kw)

    def wide_write(self, word, value, at=None, note=""):
        """Both words of a pair in one frame, applied in its monitor window."""
        cycle = self.cursor if at is None else max(at, self.cursor)
        frame = self.frame_of(cycle)
        if cycle > self.at(frame, WIDE_LOW_OFFSET):
            frame += 1
        self.gains_write(word, value & 0xFFFFFFFF, at=self.at(frame, WIDE_LOW_OFFSET),
                         note=note + " low")
        self.gains_write(word + 1, value >> 32 & 0xFFFF, at=self.at(frame, WIDE_HIGH_OFFSET),
                         note=note + " high")
        return frame

    # ------------------------------------------------------------------------
    # Configuration blocks
    # ------------------------------------------------------------------------

    def configure(self, channel_gains, monitor_settings, fill_end=None):
        """Writes gains of channels and monitor settings of inputs.

        Wide pairs go one per frame; narrow words fill the rest of each frame."""
        narrow = []
        wide = []
        for number, (pnom, tol, qual, timeout) in monitor_settings.items():
            base = bus.MONITOR_BASE + 4 * number
            wide.append((base, pnom, "PNOM[%d]" % number))
            narrow.append((base + 2, tol, "TOL[%d]" % number))
            narrow.append((base + 3, qual | timeout << 8, "QUAL[%d]" % number))
        for channel, gains in channel_gains.items():
            base = 16 * channel
            for name, offset in GAINS_NARROW:
                narrow.append((base + offset, gains[name] & 0xFFFFFFFF,
                               "%s[%d]" % (name, channel)))
            for name, offset in GAINS_WIDE:
                wide.append((base + offset, gains[name], "%s[%d]" % (name, channel)))

        while wide or narrow:
            if wide:
                word, value, note = wide.pop(0)
                frame = self.wide_write(word, value, note=note)
                limit = self.at(frame + 1, WIDE_LOW_OFFSET - GAINS_GAP - 8)
            else:
                limit = 1 << 60
            while narrow and self.cursor + GAINS_GAP < limit:
                word, value, note = narrow.pop(0)
                self.gains_write(word, value, note=note)
            if wide:
                self.wait_until(limit)
        return self.cursor

    def enable_inputs(self, mask, ratios=None):
        for number, ratio in (ratios or {}).items():
            self.write(bus.ADDR_REF_RATIO + 4 * number, ratio, note="REF_RATIO[%d]" % number)
        self.safe_register_slot()
        return self.write(bus.ADDR_REF_ENABLE, mask, note="REF_ENABLE")

    def safe_register_slot(self):
        """Moves the cursor out of the monitor window and slot starts."""
        while True:
            frame = self.frame_of(self.cursor)
            offset = self.cursor - self.at(frame)
            if offset >= 96 * self.channels - 40:
                self.cursor = self.at(frame + 1, 24)
                continue
            if offset % 96 < 24:
                self.cursor += 24 - offset % 96
                continue
            if offset % 96 > 80:
                self.cursor += 96 - offset % 96 + 24
                continue
            return

    def set_channel(self, channel, value, frame=None, note=""):
        """CHAN_CFG write in the middle of the channel's own slot."""
        if frame is None:
            frame = self.frame_of(self.cursor)
            if self.cursor > self.slot(frame, channel, 40):
                frame += 1
        return self.write(bus.ADDR_CHAN + 16 * channel, value, at=self.slot(frame, channel, 40),
                          note=note or "CHAN_CFG[%d]" % channel)

    def set_inputs(self, mask, frame=None, channel=0, note="REF_ENABLE"):
        if frame is None:
            frame = self.frame_of(self.cursor)
            if self.cursor > self.slot(frame, channel, 40):
                frame += 1
        return self.write(bus.ADDR_REF_ENABLE, mask, at=self.slot(frame, channel, 40), note=note)

    def quiet_for_channel(self, channel, cycle):
        """First cycle from which a read of the channel's status is steady."""
        while True:
            offset = (cycle - self.epochs[-1]) % self.frame
            start = 96 * channel
            if start - 16 <= offset <= start + 112:
                cycle += start + 113 - offset
                continue
            return cycle

    def read_status(self, channels=None, what=("status", "fw")):
        """Reads CHAN_STATUS and CHAN_FW of channels away from their updates."""
        channels = range(self.channels) if channels is None else channels
        for channel in channels:
            base = bus.ADDR_CHAN + 16 * channel
            if "status" in what:
                cycle = self.quiet_for_channel(channel, self.cursor)
                self.read(base + bus.CHAN_STATUS, at=cycle, note="CHAN_STATUS[%d]" % channel)
            if "fw" in what:
                cycle = self.quiet_for_channel(channel, self.cursor)
                self.read(base + bus.CHAN_FW_LO, at=cycle, note="CHAN_FW_LO[%d]" % channel)
                self.read(base + bus.CHAN_FW_HI, note="CHAN_FW_HI[%d]" % channel)
