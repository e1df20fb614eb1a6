# ============================================================================
# engine.py - frames, slots, monitor turns and status of one run
# ============================================================================

from dataclasses import dataclass, field

from . import arith
from .bus import (ADDR_ALARM_MASK, ADDR_CHAN, ADDR_REF_ENABLE, ADDR_REF_RATIO,
                  MONITOR_BASE, Bus, alarm_mask_bits)
from .reference import AmbiguousStimulus, Detector, reference_edges, test_mode_edges
from .scenario import (FINE_PER_CYCLE, PIN_ALARM_CHECK, PIN_SYNTH_STATUS,
                       PIN_TEST_MODE, frame_cycles)
from .timeline import Timeline

TURN_CYCLES = 16
APPLY_CYCLE = 250
IDLE_LIMIT = (1 << 24) - 1

# u_estimator words and their slot-table write rows. The access of slot-table
# row r reaches its macro at the edge that ends row r.
ESTIMATOR_WORDS = ("p", "f", "d", "P00", "P01", "P02", "P11", "P12", "P22")
ESTIMATOR_WRITE_ROW = 87
ESTIMATOR_WRITES = tuple((name, ESTIMATOR_WRITE_ROW + word)
                         for word, name in enumerate(ESTIMATOR_WORDS))
ESTIMATOR_WRITES_1V2 = (("fine", 85), ("step", 86)) + ESTIMATOR_WRITES
# 1.4 adds the fine words of P11 and P12 (one word), of P22, and of d (with the
# step count)
ESTIMATOR_WRITES_1V4 = (("fine11", 83), ("fine12", 83), ("fine22", 84),
                        ("fine_d", 86)) + ESTIMATOR_WRITES_1V2
ESTIMATOR_READS = {arith.RELEASE_1V2: 11, arith.RELEASE_1V4: 13, arith.RELEASE_1V5: 13}


# ----------------------------------------------------------------------------
# Per-input monitor state
# ----------------------------------------------------------------------------

@dataclass
class MonitorState:
    first: bool = True
    last_ts: int = 0
    last_cnt: int = 0
    good: int = 0
    idle: int = 0
    qualified: int = 0


def monitor_turn(state, ts, cnt, pnom, tol, qual, timeout):
    """Judges one turn; returns True when the input was too fast."""
    if state.first:
        state.first = False
        state.last_ts, state.last_cnt = ts, cnt
        state.good = state.idle = state.qualified = 0
        return False

    dc = (cnt - state.last_cnt) & arith.MASK16
    dt = (ts - state.last_ts) & arith.MASK48
    state.last_ts, state.last_cnt = ts, cnt

    if dc == 0:
        state.idle = min(state.idle + 1, IDLE_LIMIT)
        if state.idle > timeout:
            state.qualified = 0
            state.good = 0
        return False

    state.idle = 0
    expected = dc * pnom
    too_fast = dt < 384 * dc
    bad = too_fast or expected >= (1 << 47) or abs(dt - expected) > dc * tol
    if bad:
        state.qualified = 0
        state.good = 0
    else:
        state.good = min(state.good + 1, 63)
        if state.good >= max(qual, 1):
            state.qualified = 1
    return too_fast


# ----------------------------------------------------------------------------
# Per-channel sequencer state
# ----------------------------------------------------------------------------

@dataclass
class ChannelSlot:
    state: arith.ChannelState = field(default_factory=arith.ChannelState)
    previous_enable: bool = False
    init_updates: int = 0
    sample: int = 0


@dataclass
class Update:
    epoch: int
    frame: int
    channel: int
    word: int
    cycle: int
    kind: str
    phase: int = 0
    alarm_limit: int = None


@dataclass
class RunResult:
    updates: list
    stats: dict
    notes: list


class Engine:
    def __init__(self, scenario, release=arith.RELEASE_1V0):
        self.scenario = scenario
        self.release = release
        self.channels = scenario.channels
        self.frame = frame_cycles(scenario.channels)
        self.bus = Bus(scenario, release).run()
        self.stats = {"track": 0, "predict": 0, "buildout": 0, "hold": 0,
                      "init": 0, "turns": 0, "bad_turns": 0, "too_fast": 0,
                      "boundary_included": 0, "boundary_excluded": 0,
                      "codes": set(), "fw_clamped": 0,
                      "i_clamped": 0}
        self.notes = []

        end_fine = (scenario.end_cycle + 64) * FINE_PER_CYCLE
        self.test_intervals = self.test_mode_intervals()
        self.edges = []
        self.detectors = []
        for number in range(16):
            segments = sorted((segment for segment in scenario.segments
                               if segment.input == number), key=lambda item: item.time_q)
            edges = reference_edges(segments, end_fine)
            scan = ()
            if self.test_intervals:
                edges, scan = test_mode_edges(edges, self.test_intervals)
            self.edges.append(edges)
            self.detectors.append(Detector(edges, scan))
        self.build_enable_epochs()

        self.chan_status = [Timeline("CHAN_STATUS[%d]" % c, (0, 0, 0, 0))
                            for c in range(self.channels)]
        self.chan_fw = [Timeline("CHAN_FW[%d]" % c, 0) for c in range(self.channels)]
        self.qualified = Timeline("REF_QUALIFIED", 0)
        self.too_fast = Timeline("REF_TOO_FAST", 0)
        self.too_fast_unknown = Timeline("REF_TOO_FAST unknown bits", 0)
        self.synth_status = Timeline("synth_status", 1)

    # ------------------------------------------------------------------------
    # Reference enable epochs
    # ------------------------------------------------------------------------

    def test_mode_intervals(self):
        """Cycles (on, off) in which test_mode rises and falls."""
        intervals = []
        level, on = 0, None
        for op in sorted(self.scenario.pins, key=lambda item: item.cycle):
            if op.kind != PIN_TEST_MODE or op.value == level:
                continue
            level = op.value
            if level:
                on = op.cycle
            else:
                intervals.append((on, op.cycle))
        if level:
            raise ValueError("test_mode is left high at the end of the run")
        return intervals

    def in_test_mode(self, low, high):
        return any(low <= off + 1 and high >= on for on, off in self.test_intervals)

    def test_mode_edge(self, edge):
        """True when test_mode is high at the rising edge that starts cycle EDGE."""
        return any(on < edge <= off for on, off in self.test_intervals)

    def estimator_writes_held(self, start, state):
        """Old values of the u_estimator words whose writes meet test mode.

        Test mode holds every macro's A_MEN at 0, so such a write is lost and
        the word keeps what it held before the slot that starts at START."""
        writes = {arith.RELEASE_1V2: ESTIMATOR_WRITES_1V2,
                  arith.RELEASE_1V4: ESTIMATOR_WRITES_1V4,
                  arith.RELEASE_1V5: ESTIMATOR_WRITES_1V4}.get(self.release, ESTIMATOR_WRITES)
        return {name: getattr(state, name) for name, row in writes
                if self.test_mode_edge(start + row + 1)}

    def build_enable_epochs(self):
        """ref_enable_sys per input: REF_ENABLE and out of the sys reset.

        A sys release in test mode passes every reference-domain
        synchronizer, so those domains start counting at the pin."""
        enable = self.bus.registers[ADDR_REF_ENABLE]
        sys_on = []
        for start, window in zip(self.bus.epochs, self.bus.sys_windows):
            if window.test_release:
                sys_on.append((start, start, True))
            else:
                sys_on.append((start - 1, start + 2, False))
        sys_off = [(window.active_low, window.active_high)
                   for window in self.bus.sys_windows[1:]]
        sys_off.append((1 << 60, 1 << 60))
        sys_intervals = list(zip(sys_on, sys_off))

        for number in range(16):
            intervals = []
            bit = (enable.initial >> number) & 1
            on = None
            for low, high, value in enable.changes:
                new = (value >> number) & 1
                if new != bit and self.in_test_mode(low, high + 2):
                    raise AmbiguousStimulus("enable of input %d changes in test mode" % number)
                if new and not bit:
                    on = (low + 1, high + 2)
                elif bit and not new and on is not None:
                    intervals.append((on, (low + 1, high + 2)))
                    on = None
                bit = new
            if on is not None:
                intervals.append((on, (1 << 60, 1 << 60)))

            for (enable_on, enable_off) in intervals:
                for (reset_on, reset_off) in sys_intervals:
                    on_low = max(enable_on[0], reset_on[0])
                    on_high = max(enable_on[1], reset_on[1])
                    off_low = min(enable_off[0], reset_off[0])
                    off_high = min(enable_off[1], reset_off[1])
                    if on_high >= off_low:
                        continue
                    # an enable after a release in test mode is released by
                    # its own synchronizer, test_mode being low by then
                    passed = reset_on[2] and enable_on[1] <= reset_on[0]
                    ratio = self.bus.registers[ADDR_REF_RATIO + 4 * number].window(
                        on_low - 8, on_high, mask=0xFFFF,
                        what="REF_RATIO[%d] at enable" % number) & 0xFFFF
                    self.detectors[number].add_epoch(on_low, on_high, off_low,
                                                     off_high, ratio, passed)

    # ------------------------------------------------------------------------
    # Small functions
    # ------------------------------------------------------------------------

    def gains_words(self, base, count, cycle, what):
        words = []
        for offset in range(count):
            value = self.bus.gains[base + offset].at(cycle, what=what)
            if value is None:
                raise AmbiguousStimulus("%s uses gains word %d before it is written"
                                        % (what, base + offset))
            words.append(value)
        return words

    def epoch_limit(self, index):
        """First cycle without updates, and the last in which one is unsure."""
        windows = self.bus.sys_windows
        if index + 1 < len(windows):
            window = windows[index + 1]
            if window.test_assert:
                # Passed straight through: nothing is sent from the next edge on.
                return window.assert_low + 1, window.assert_low
            return window.assert_low, window.active_high + 1
        return self.scenario.end_cycle - 8, self.scenario.end_cycle

    def input_qualified(self, number, cycle, what):
        if not self.detectors[number].enabled(cycle):
            return False
        return bool(self.qualified.at(cycle, mask=1 << number, what=what) >> number & 1)

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------

    def run(self):
        updates = []
        events = []
        for index, origin in enumerate(self.bus.epochs):
            stop, _ = self.epoch_limit(index)
            frame = 0
            while origin + frame * self.frame < stop:
                base = origin + frame * self.frame
                for channel in range(self.channels):
                    events.append((base + 96 * channel, 1, "slot", index, frame, channel))
                window = base + 96 * self.channels
                for number in range(16):
                    events.append((window + TURN_CYCLES * number, 2, "turn", index,
                                   frame, number))
                frame += 1
            events.append((origin, 0, "epoch", index, 0, 0))
            if index:
                window = self.bus.sys_windows[index]
                events.append((window.assert_low, 0, "sys_reset", window.active_high, 0, 0))
        for low, high, bits in self.bus.too_fast_clears:
            events.append((high, 3, "clear", low, bits, 0))
        for window in self.bus.cfg_windows:
            # A sys reset in the same window clears the sticky flags anyway.
            if not any(sys.assert_low <= window.active_high and sys.release >= window.assert_low
                       for sys in self.bus.sys_windows):
                events.append((window.active_high, 3, "cfg_reset", window.active_low, 0, 0))
        events.sort(key=lambda item: (item[0], item[1]))

        self.slots = [ChannelSlot() for _ in range(self.channels)]
        self.monitors = [MonitorState() for _ in range(16)]
        for event in events:
            cycle, _, kind = event[:3]
            if kind == "epoch":
                self.start_epoch()
                continue
            if kind == "sys_reset":
                self.sys_reset(cycle, event[3])
                continue
            if kind == "clear":
                self.clear_too_fast(event[3], cycle, event[4])
                continue
            if kind == "cfg_reset":
                self.cfg_reset(event[3], cycle)
                continue
            index, frame, which = event[3:]
            stop, stop_high = self.epoch_limit(index)
            if cycle >= stop:
                continue
            if kind == "slot":
                update = self.slot(cycle, index, frame, which)
                if update is None:
                    continue
                send = cycle + 96
                if stop <= send <= stop_high:
                    raise AmbiguousStimulus(
                        "update of channel %d at cycle %d meets a reset or the end"
                        % (which, send))
                if send < stop:
                    updates.append(update)
            else:
                self.turn(cycle, index, frame, which)

        self.resolve_pins()
        self.resolve_reads()
        self.stats["codes"] = len(self.stats["codes"])
        return RunResult(updates, self.stats, self.notes)

    def start_epoch(self):
        for slot in self.slots:
            slot.previous_enable = False
            slot.init_updates = 0
        for monitor in self.monitors:
            monitor.first = True
            monitor.qualified = 0

    def sys_reset(self, low, cycle):
        for channel in range(self.channels):
            self.chan_status[channel].change(low, cycle, (0, 0, 0, 0))
            self.chan_fw[channel].change(low, cycle, 0)
        self.qualified.change(low, cycle, 0)
        self.too_fast.change(low, cycle, 0)
        self.too_fast_unknown.change(low, cycle, 0)

    def cfg_reset(self, low, high):
        self.too_fast_unknown.change(low, high, 0xFFFF)

    def clear_too_fast(self, low, high, bits):
        self.too_fast.change(low, high, self.too_fast.last() & ~bits)
        self.too_fast_unknown.change(low, high, self.too_fast_unknown.last() & ~bits)

    # ------------------------------------------------------------------------
    # Channel slot
    # ------------------------------------------------------------------------

    def slot(self, cycle, epoch, frame, channel):
        what = "slot of channel %d, frame %d" % (channel, frame)
        config = self.bus.registers[ADDR_CHAN + 16 * channel].at(cycle, what=what)
        slot = self.slots[channel]
        state = slot.state
        status = self.chan_status[channel]
        done = cycle + 100

        if not config & 1:
            slot.previous_enable = False
            slot.init_updates = 0
            return None

        # From 1.5 an enable that falls and rises between two samples asks
        # for INIT, as any rise does, and restarts one already running.
        if self.release == arith.RELEASE_1V5 and slot.previous_enable \
                and self.enable_cleared(channel, slot.sample, cycle, what):
            slot.previous_enable = False
            slot.init_updates = 0
        slot.sample = cycle

        held = self.estimator_writes_held(cycle, state)
        if not slot.previous_enable or slot.init_updates:
            # INIT writes the initial words and sends nothing
            slot.previous_enable = True
            if slot.init_updates == 0:
                slot.state = arith.initial_state(self.release, arith.MODE_INIT)
                slot.init_updates = 1
            else:
                slot.state = arith.initial_state(self.release)
                slot.init_updates = 0
            # After the second INIT update the mode field may read INIT or HOLD
            mode = arith.MODE_INIT if slot.init_updates else None
            status.change(cycle, done, (mode, 0, 0, 0))
            self.stats["init"] += 1
            for name, value in held.items():
                setattr(slot.state, name, value)
            return None

        reads = range(ESTIMATOR_READS.get(self.release, 9))
        if any(self.test_mode_edge(cycle + row + 1) for row in reads):
            raise AmbiguousStimulus("%s reads its estimator words in test mode" % what)
        words = self.gains_words(16 * channel, 16, cycle, what)
        gains = arith.ChannelGains.from_words(words)

        primary = (config >> 4) & 0xF
        secondary = (config >> 8) & 0xF
        automatic = (config >> 12) & 1
        forced = (config >> 13) & 1
        source = (config >> 14) & 1
        active = None
        if forced:
            active = None
        elif self.input_qualified(primary, cycle, what):
            active = primary
        elif automatic and self.input_qualified(secondary, cycle, what):
            active = secondary

        snapshot = None
        if active is not None:
            taken = self.detectors[active].snapshot(cycle, self.bus.epochs[epoch], what)
            snapshot = taken[:2]
            self.note_snapshot(taken, cycle)

        before_i = state.I
        kind, word = arith.channel_update(state, gains, active, snapshot, source,
                                          self.release)
        self.stats[kind] += 1
        if kind == arith.UPDATE_TRACK:
            if abs(state.FW) == gains.FWLIM:
                self.stats["fw_clamped"] += 1
            if abs(state.I) == gains.ILIM and before_i != state.I:
                self.stats["i_clamped"] += 1

        status.change(cycle, done, (state.mode, state.stored_input,
                                    state.stored_valid, state.phase_alarm))
        self.chan_fw[channel].change(cycle + 90, cycle + 100, word & arith.MASK48)
        limit = None
        if kind == arith.UPDATE_HOLD:
            limit = arith.ESTIMATORS[self.release].alarm_limit(state)
        update = Update(epoch, frame, channel, word & arith.MASK48, cycle + 96, kind, state.p,
                        limit)
        for name, value in held.items():
            setattr(state, name, value)
        return update

    def enable_cleared(self, channel, after, cycle, what):
        """True when CHAN_CFG bit 0 is 0 in some cycle between the samples at
        AFTER and CYCLE, both of which find it set."""
        register = self.bus.registers[ADDR_CHAN + 16 * channel]
        cleared = None
        unsure = None
        for low, high, value in register.changes:
            if high <= after:
                continue
            if low > cycle:
                break
            if not value & 1:
                if cleared is None:
                    cleared = high
            elif cleared is not None:
                # the rise may land in the cycle of the fall
                if low <= cleared:
                    unsure = (cleared, high)
                else:
                    return True
                cleared = None
        if unsure is not None:
            raise AmbiguousStimulus("%s: CHAN_CFG[%d] falls and rises within [%d, %d]"
                                    % (what, channel, *unsure))
        return False

    def note_snapshot(self, taken, cycle):
        _, _, position, following = taken
        if position is not None:
            self.stats["codes"].add(position & 63)
            if position >> 6 == cycle - 4:
                self.stats["boundary_included"] += 1
        if following is not None and following >> 6 == cycle - 3:
            self.stats["boundary_excluded"] += 1

    # ------------------------------------------------------------------------
    # Monitor turn
    # ------------------------------------------------------------------------

    def turn(self, cycle, epoch, frame, number):
        what = "monitor turn of input %d, frame %d" % (number, frame)
        monitor = self.monitors[number]
        self.stats["turns"] += 1
        if not self.detectors[number].enabled(cycle):
            monitor.first = True
            if monitor.qualified:
                monitor.qualified = 0
            self.set_qualified(number, 0, cycle)
            return

        words = self.gains_words(MONITOR_BASE + 4 * number, 4, cycle, what)
        pnom = (words[0] | (words[1] & 0xFFFF) << 32) & arith.MASK48
        tol = words[2]
        qual = words[3] & 0x3F
        timeout = (words[3] >> 8) & IDLE_LIMIT
        taken = self.detectors[number].snapshot(cycle, self.bus.epochs[epoch], what)
        ts, cnt = taken[:2]
        self.note_snapshot(taken, cycle)
        was_qualified = monitor.qualified
        too_fast = monitor_turn(monitor, ts, cnt, pnom, tol, qual, timeout)
        if too_fast:
            self.stats["too_fast"] += 1
            self.too_fast.change(cycle, cycle + 20, self.too_fast.last() | 1 << number)
            self.too_fast_unknown.change(cycle, cycle + 20,
                                         self.too_fast_unknown.last() & ~(1 << number))
        if was_qualified and not monitor.qualified:
            self.stats["bad_turns"] += 1
        self.set_qualified(number, monitor.qualified, cycle)

    def set_qualified(self, number, value, cycle):
        current = self.qualified.last()
        new = (current & ~(1 << number)) | (value << number)
        if new != current:
            self.qualified.change(cycle, cycle + 20, new)

    # ------------------------------------------------------------------------
    # Alarm and reads
    # ------------------------------------------------------------------------

    def alarm_at(self, cycle):
        low = cycle - 10
        masks = self.bus.registers[ADDR_ALARM_MASK].window(low, cycle, what="alarm mask")
        masks &= alarm_mask_bits(self.channels)
        enables = self.bus.registers[ADDR_REF_ENABLE].window(low, cycle, what="alarm inputs")
        alarm = 0
        for channel in range(self.channels):
            if not masks >> channel & 1:
                continue
            config = self.bus.registers[ADDR_CHAN + 16 * channel].window(
                low, cycle, mask=1, what="alarm channel enable")
            if not config & 1:
                continue
            status = self.chan_status[channel].window(low, cycle, what="phase alarm")
            alarm |= status[3]
        if masks >> 16 & 1:
            unknown = self.too_fast_unknown.window(low, cycle, what="alarm too fast")
            flags = self.too_fast.window(low, cycle, what="alarm too fast")
            if unknown & enables:
                raise AmbiguousStimulus("alarm at %d depends on REF_TOO_FAST after a cfg reset"
                                        % cycle)
            alarm |= int(bool(flags & enables & 0xFFFF))
        if masks >> 17 & 1:
            status = self.synth_status.window(low, cycle, what="alarm synth_status")
            alarm |= int(not status & 1)
        return alarm

    def resolve_pins(self):
        for op in sorted(self.scenario.pins, key=lambda item: item.cycle):
            if op.kind == PIN_SYNTH_STATUS:
                self.synth_status.change(op.cycle, op.cycle + 3, op.value & 0xFF)
        for op in self.scenario.pins:
            if op.kind == PIN_ALARM_CHECK:
                op.value = self.alarm_at(op.cycle)

    def resolve_reads(self):
        captured = {}
        for read in self.bus.deferred:
            op = read.op
            low, high = read.low, read.high
            what = "read of 0x%04x at cycle %d" % (op.addr, op.cycle)
            if read.kind == "ref_qualified":
                value = self.qualified.window(low, high, what=what)
                enables = self.bus.registers[ADDR_REF_ENABLE].window(low - 4, high, what=what)
                op.rdata, op.rmask = value & enables & 0xFFFF, 0xFFFF
            elif read.kind == "ref_too_fast":
                unknown = self.too_fast_unknown.window(low, high, what=what)
                op.rdata = self.too_fast.window(low, high, what=what) & 0xFFFF
                op.rmask = 0xFFFF & ~unknown
            elif read.kind == "status":
                status = self.synth_status.window(low - 4, high, what=what)
                op.rdata = status | self.alarm_at(high) << 8
                op.rmask = 0x1FF
            elif read.kind == "chan_status":
                mode, stored, valid, alarm = self.chan_status[read.index].window(
                    low, high, what=what)
                op.rdata = (mode or 0) | stored << 4 | valid << 8 | alarm << 9
                op.rmask = 0x2F0 if mode is None else 0x2F3
                # Whether HOLD keeps the stored input valid is left open
                if mode != arith.MODE_HOLD or not valid:
                    op.rmask |= 0x100
            elif read.kind == "chan_fw_lo":
                word = self.chan_fw[read.index].window(low, high, what=what)
                op.rdata, op.rmask = word & 0xFFFFFFFF, 0xFFFFFFFF
                captured[read.index] = word >> 32
            elif read.kind == "chan_fw_hi":
                if read.index in captured:
                    op.rdata, op.rmask = captured[read.index], 0xFFFF
                else:
                    op.rdata, op.rmask = 0, 0
            else:
                raise ValueError(read.kind)
