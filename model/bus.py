# ============================================================================
# bus.py - register map, AXI timing and gains staging
# ============================================================================

from dataclasses import dataclass, field

from .arith import RELEASE, RELEASE_1V5
from .reference import AmbiguousStimulus
from .scenario import (AXI_FLAG_UNCHECKED, AXI_READ, AXI_WRITE, AXI_WRITE_READ, PHASE_ANY,
                       PIN_BOTH_RST, PIN_CFG_RST, PIN_RST, RESP_OKAY,
                       RESP_SLVERR, START_RELEASE_CYCLE, frame_cycles,
                       test_mode_at)
from .timeline import Timeline

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_ID = 0x0000
ADDR_CONFIG = 0x0004
ADDR_CTRL = 0x0008
ADDR_STATUS = 0x000C
ADDR_REF_ENABLE = 0x0010
ADDR_ALARM_MASK = 0x0014
ADDR_REF_QUALIFIED = 0x0018
ADDR_REF_TOO_FAST = 0x001C
ADDR_REF_RATIO = 0x0040
ADDR_CHAN = 0x0100
ADDR_GAINS = 0x1000

ID_VALUE = 0x54445031

# CONFIG version by release
CONFIG_VERSIONS = {"1.0": 1, "1.1": 1, "1.2": 1, "1.3": 1, "1.4": 2, "1.5": 3}

# Reset value of FINE_SPLIT: the split code up to 1.4, the first code of the
# rising-edge sampler's window from 1.5
FINE_SPLIT_RESET = {"1.5": 9}

CHAN_CFG = 0x0
CHAN_STATUS = 0x4
CHAN_FW_LO = 0x8
CHAN_FW_HI = 0xC

GAINS_KP, GAINS_KI, GAINS_PN = 0, 1, 2
GAINS_FWLIM, GAINS_ILIM = 4, 6
GAINS_A, GAINS_A2 = 8, 9
GAINS_Q0, GAINS_Q1, GAINS_Q2, GAINS_R = 10, 11, 12, 13
GAINS_PLIM, GAINS_AVG_LOG = 14, 15
MONITOR_BASE = 160
MONITOR_PNOM, MONITOR_TOL, MONITOR_QUAL = 0, 2, 3

# Bits held by each RW register, and the bits a read-back compares.
CTRL_BITS = 0x3F
REF_ENABLE_BITS = 0xFFFF
REF_RATIO_BITS = 0xFFFF
CHAN_CFG_BITS = 0x7FF1


def alarm_mask_bits(channels):
    return ((1 << channels) - 1) | (1 << 16) | (1 << 17)


def wide_low_words(channels):
    words = set()
    for channel in range(channels):
        words.update({16 * channel + 2, 16 * channel + 4, 16 * channel + 6})
    for number in range(16):
        words.add(MONITOR_BASE + 4 * number)
    return words


def strobe_mask(strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def decode(addr, channels):
    """Returns (kind, index) of a byte address; kind None when unmapped."""
    addr &= 0xFFFC
    fixed = {
        ADDR_ID: "id", ADDR_CONFIG: "config", ADDR_CTRL: "ctrl",
        ADDR_STATUS: "status", ADDR_REF_ENABLE: "ref_enable",
        ADDR_ALARM_MASK: "alarm_mask", ADDR_REF_QUALIFIED: "ref_qualified",
        ADDR_REF_TOO_FAST: "ref_too_fast",
    }
    if addr in fixed:
        return fixed[addr], 0
    if ADDR_REF_RATIO <= addr < ADDR_REF_RATIO + 64:
        return "ref_ratio", (addr - ADDR_REF_RATIO) // 4
    if ADDR_CHAN <= addr < ADDR_CHAN + 16 * channels:
        channel = (addr - ADDR_CHAN) // 16
        which = (addr - ADDR_CHAN) % 16
        return {CHAN_CFG: "chan_cfg", CHAN_STATUS: "chan_status",
                CHAN_FW_LO: "chan_fw_lo", CHAN_FW_HI: "chan_fw_hi"}[which], channel
    if ADDR_GAINS <= addr < ADDR_GAINS + 1024:
        return "gains", (addr - ADDR_GAINS) // 4
    return None, 0


# ----------------------------------------------------------------------------
# Reset windows
# ----------------------------------------------------------------------------

@dataclass
class ResetWindow:
    domain: str
    assert_low: int
    assert_high: int
    release: int
    active_low: int = 0
    active_high: int = 0
    test_assert: bool = False
    test_release: bool = False

    @property
    def epoch(self):
        """Cycle 0 of the frames after a sys release."""
        return self.release if self.test_release else self.release + 2


def reset_windows(scenario):
    """Sys and cfg reset windows in cycles, with their uncertainty.

    A reset moved while test_mode is high passes its synchronizer, so it acts
    at the next edge and its window is exact."""
    sys_windows = []
    cfg_windows = []
    asserted = {"sys": (0, 0, False), "cfg": (0, 0, False)}
    for op in sorted(scenario.pins, key=lambda item: item.cycle):
        domains = {PIN_RST: ["sys"], PIN_CFG_RST: ["cfg"],
                   PIN_BOTH_RST: ["sys", "cfg"]}.get(op.kind, [])
        test = bool(test_mode_at(scenario.pins, op.cycle))
        for domain in domains:
            if op.value == 0:
                slack = 0 if op.phase == PHASE_ANY or test else 1
                asserted[domain] = (op.cycle, op.cycle + slack, test)
            else:
                low, high, test_low = asserted[domain]
                window = ResetWindow(domain, low, high, op.cycle,
                                     test_assert=test_low, test_release=test)
                if domain == "sys":
                    # Two-stage synchronizer on assertion and on release.
                    window.active_low = low + 1
                    window.active_high = low + 1 if test_low else high + 4
                    sys_windows.append(window)
                else:
                    window.active_low = low if test_low else low + 1
                    window.active_high = low + 1 if test_low else high + 7
                    cfg_windows.append(window)
    return sys_windows, cfg_windows


def epoch_starts(sys_windows):
    return [window.epoch for window in sys_windows]


# ----------------------------------------------------------------------------
# Bus model
# ----------------------------------------------------------------------------

@dataclass
class DeferredRead:
    op: object
    kind: str
    index: int
    low: int
    high: int


@dataclass
class BusResult:
    registers: dict
    gains: list
    sys_windows: list
    cfg_windows: list
    epochs: list
    deferred: list = field(default_factory=list)
    too_fast_clears: list = field(default_factory=list)
    notes: list = field(default_factory=list)


class Bus:
    def __init__(self, scenario, release=RELEASE):
        if release not in CONFIG_VERSIONS:
            raise ValueError(f"no CONFIG version for release {release}")
        self.scenario = scenario
        self.release = release
        self.version = CONFIG_VERSIONS[release]
        self.channels = scenario.channels
        self.frame = frame_cycles(scenario.channels)
        self.sys_windows, self.cfg_windows = reset_windows(scenario)
        self.epochs = epoch_starts(self.sys_windows)
        self.wide_low = wide_low_words(self.channels)

        self.registers = {}
        self.reset_values = {ADDR_CTRL: FINE_SPLIT_RESET.get(release, 32),
                             ADDR_REF_ENABLE: 0, ADDR_ALARM_MASK: 0}
        for number in range(16):
            self.reset_values[ADDR_REF_RATIO + 4 * number] = 1
        for channel in range(self.channels):
            self.reset_values[ADDR_CHAN + 16 * channel] = 0
        for addr, value in self.reset_values.items():
            self.registers[addr] = Timeline("register 0x%04x" % addr, value)
        self.gains = [Timeline("gains word %d" % word, None) for word in range(256)]
        self.shadow = {addr: value for addr, value in self.reset_values.items()}
        self.gains_shadow = [None] * 256

        self.staged = None
        self.pending = None
        self.cfg_applied = 0
        self.sys_applied = 1
        self.result = BusResult(self.registers, self.gains, self.sys_windows,
                                self.cfg_windows, self.epochs)

    # ------------------------------------------------------------------------
    # Time conversions
    # ------------------------------------------------------------------------

    def epoch_of(self, cycle):
        origin = None
        for start in self.epochs:
            if start <= cycle:
                origin = start
        return origin

    def in_sys_reset(self, cycle):
        for window in self.sys_windows:
            if window.active_low <= cycle < window.epoch:
                return window
        return None

    def reset_release_after(self, cycle):
        """Cycle from which AXI may be accepted, if cycle falls in a reset."""
        latest = cycle
        for window in self.sys_windows + self.cfg_windows:
            # A release in test mode leaves the slave idle at once.
            settled = window.release if window.test_release else window.release + 8
            if window.assert_low <= latest <= settled:
                latest = max(latest, settled)
        return latest

    def free_cycle(self, cycle):
        """First cycle at or after cycle in which AXI may use u_gains."""
        while True:
            origin = self.epoch_of(cycle)
            if origin is None or self.in_sys_reset(cycle):
                return cycle
            offset = (cycle - origin) % self.frame
            slot_part = 96 * self.channels
            if offset < slot_part:
                if offset % 96 < 16:
                    cycle += 16 - offset % 96
                    continue
                return cycle
            window = offset - slot_part
            if window % 16 < 4:
                cycle += 4 - window % 16
                continue
            if window in (250, 251):
                cycle += 252 - window
                continue
            return cycle

    def next_apply(self, cycle):
        """Window cycle 250 of the first monitor window at or after cycle."""
        origin = self.epoch_of(cycle)
        if origin is None:
            origin = self.epochs[0]
        offset = cycle - origin
        frame = max(0, offset // self.frame)
        apply = origin + frame * self.frame + 96 * self.channels + 250
        if apply < cycle:
            apply += self.frame
        return apply

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def run(self):
        end = (START_RELEASE_CYCLE, START_RELEASE_CYCLE)
        for op in sorted(self.scenario.axi, key=lambda item: item.cycle):
            self.apply_resets(max(op.cycle, end[0]))
            end = self.operate(op, end)
        self.apply_resets(1 << 60)
        return self.result

    def apply_resets(self, cycle):
        if self.release != RELEASE_1V5:
            self.apply_cfg_resets(cycle)
            return
        # From 1.5 a completed pair survives either reset alone, so the resets
        # are taken in the order in which they are asserted.
        while True:
            sys_next = (self.sys_windows[self.sys_applied]
                        if self.sys_applied < len(self.sys_windows) else None)
            cfg_next = (self.cfg_windows[self.cfg_applied]
                        if self.cfg_applied < len(self.cfg_windows) else None)
            if cfg_next is not None and (cfg_next.assert_low == 0 or cfg_next.assert_low <= cycle) \
                    and (sys_next is None or cfg_next.assert_low <= sys_next.assert_low):
                self.apply_cfg_resets(cfg_next.assert_low)
            elif sys_next is not None and sys_next.assert_low <= cycle:
                self.sys_reset_staging(sys_next)
                self.sys_applied += 1
            else:
                return

    def overlapping(self, window, others):
        for other in others:
            if other.assert_low <= window.active_high and other.release >= window.assert_low:
                return other
        return None

    def sys_reset_staging(self, window):
        """rst_n alone: a pending pair is applied in the first window after the release.

        A reset that meets the pair as it is applied leaves it written before
        the reset or again after the release."""
        if self.pending is None or self.overlapping(window, self.cfg_windows):
            return
        apply_cycle, pair, old = self.pending
        if window.assert_low > apply_cycle + 2:
            return
        moved = self.next_apply(window.epoch)
        low = apply_cycle if window.active_high + 1 >= apply_cycle else moved
        for word in (pair, pair + 1):
            _, _, value = self.gains[word].changes.pop()
            self.gains[word].change(low, moved + 2, value)
        self.pending = (moved, pair, old)

    def drop_pending(self, window):
        """Both resets together clear a pair that has not been applied."""
        apply_cycle, pair, old = self.pending
        self.pending = None
        sys = self.overlapping(window, self.sys_windows)
        if sys.assert_low > apply_cycle + 2:
            return
        if sys.active_high + 1 < apply_cycle:
            for word, value in zip((pair, pair + 1), old):
                self.gains[word].changes.pop()
                self.gains_shadow[word] = value
            return
        for word in (pair, pair + 1):
            self.gains_shadow[word] = None
            self.gains[word].change(min(sys.assert_low, apply_cycle),
                                    max(window.active_high, sys.active_high, apply_cycle + 2), None)

    def apply_cfg_resets(self, cycle):
        """Clears the RW registers for every cfg reset asserted before cycle."""
        while self.cfg_applied < len(self.cfg_windows):
            window = self.cfg_windows[self.cfg_applied]
            if window.assert_low > cycle or window.assert_low == 0:
                if window.assert_low == 0:
                    self.cfg_applied += 1
                    continue
                return
            for addr, value in self.reset_values.items():
                self.shadow[addr] = value
                self.registers[addr].change(window.active_low, window.active_high, value)
            self.staged = None
            if self.pending is not None and self.release == RELEASE_1V5:
                if self.overlapping(window, self.sys_windows):
                    self.drop_pending(window)
            elif self.pending is not None:
                # A reset that meets a pair before it has landed may leave
                # either word or both unwritten.
                apply_cycle, pair, _ = self.pending
                if window.assert_low <= apply_cycle + 2:
                    for word in (pair, pair + 1):
                        self.gains_shadow[word] = None
                        self.gains[word].change(min(window.active_low, apply_cycle),
                                                max(window.active_high, apply_cycle + 2), None)
                self.pending = None
            self.cfg_applied += 1

    def check_cfg_reset(self, op, low, high):
        for window in self.cfg_windows:
            if low <= window.active_high and high >= window.assert_low:
                raise AmbiguousStimulus(
                    "AXI op at cycle %d (%s) overlaps the cfg_clk reset at %d"
                    % (op.cycle, op.note, window.assert_low))

    def write_register(self, addr, data, strb, low, high):
        mask = strobe_mask(strb)
        value = (self.shadow[addr] & ~mask) | (data & mask)
        self.shadow[addr] = value
        self.registers[addr].change(low, high, value)

    def operate(self, op, previous):
        start_low = max(op.cycle, previous[0])
        start_high = max(op.cycle, previous[1]) + 2
        wait_low = self.reset_release_after(start_low)
        wait_high = self.reset_release_after(start_high)
        after_reset = wait_low != start_low or wait_high != start_high
        if after_reset:
            op.accept_max = max(op.accept_max, 8)
        accept_low = wait_low + 1
        accept_high = wait_high + 4 + (2 if after_reset else 0)
        kind, index = decode(op.addr, self.channels)
        if op.wvalid_delay and op.kind == AXI_WRITE:
            accept_low += 2 * op.wvalid_delay
            accept_high += 2 * op.wvalid_delay
        if op.wvalid_delay and op.kind == AXI_WRITE_READ and kind != "gains":
            raise ValueError("a read ahead of a write is modelled on u_gains only")
        op.accept_low, op.accept_high = accept_low, accept_high

        handshake = 4 + 2 * op.ready_delay

        if kind == "gains":
            end = self.gains_access(op, index, accept_low, accept_high, handshake)
        else:
            end = self.register_access(op, kind, index, accept_low, accept_high,
                                       handshake)
        if op.flags & AXI_FLAG_UNCHECKED:
            if op.kind != AXI_READ:
                raise ValueError("only reads may go unchecked")
            op.rmask = 0
            for window in self.cfg_windows:
                if start_low <= window.active_high and end[1] >= window.assert_low:
                    end = (end[0], max(end[1], window.release + 4))
        else:
            self.check_cfg_reset(op, start_low, end[1])
        op.end_low, op.end_high = end
        return end

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def register_access(self, op, kind, index, accept_low, accept_high, handshake):
        effect = (accept_low, accept_high + 4)
        end = (accept_low + 2, accept_high + 4 + handshake)
        if op.latency_max == 0:
            op.latency_max = 2
        if kind is None:
            op.resp = RESP_SLVERR
            op.rmask = 0
            return end
        op.resp = RESP_OKAY
        addr = op.addr & 0xFFFC
        writes = op.kind in (AXI_WRITE, AXI_WRITE_READ)
        reads = op.kind in (AXI_READ, AXI_WRITE_READ)

        if writes and addr in self.registers:
            self.write_register(addr, op.data, op.strb, *effect)
        if writes and kind == "ref_too_fast":
            bits = op.data & strobe_mask(op.strb) & 0xFFFF
            self.result.too_fast_clears.append((effect[0], effect[1], bits))

        if not reads:
            return end
        sample = (effect[0] - 1, effect[1])
        if kind == "id":
            op.rdata, op.rmask = ID_VALUE, 0xFFFFFFFF
        elif kind == "config":
            op.rdata, op.rmask = self.channels | (self.version << 8), 0xFF0F
        elif addr in self.registers:
            bits = {"ctrl": CTRL_BITS, "ref_enable": REF_ENABLE_BITS,
                    "alarm_mask": alarm_mask_bits(self.channels),
                    "ref_ratio": REF_RATIO_BITS, "chan_cfg": CHAN_CFG_BITS}[kind]
            # The master waits for each response, so a read sees every earlier write.
            op.rdata = self.shadow[addr] & bits
            op.rmask = bits
        else:
            self.result.deferred.append(DeferredRead(op, kind, index, *sample))
        return end

    # ------------------------------------------------------------------------
    # Gains memory
    # ------------------------------------------------------------------------

    def sys_reset_hits(self, op, accept, land_low, land_high):
        """The sys reset that aborts a gains access before it lands, if any.

        Every access accepted before the reset and not landed when it acts is
        aborted, however short the reset."""
        accept_low, accept_high = accept
        for window in self.sys_windows:
            if land_high < window.assert_low or accept_low > window.release + 2:
                continue
            if accept_high < window.assert_low and land_low > window.active_high:
                return window
            raise AmbiguousStimulus(
                "gains access at cycle %d (%s) may or may not beat the reset at %d"
                % (op.cycle, op.note, window.assert_low))
        return None

    def gains_access(self, op, word, accept_low, accept_high, handshake):
        if op.kind == AXI_WRITE_READ and op.wvalid_delay:
            return self.read_then_write(op, word, accept_low, accept_high)
        writes = op.kind in (AXI_WRITE, AXI_WRITE_READ)
        reads = op.kind in (AXI_READ, AXI_WRITE_READ)
        op.resp = RESP_OKAY
        pair = None
        if word in self.wide_low:
            pair = word
        elif word - 1 in self.wide_low:
            pair = word - 1

        # A pending pair blocks wide writes and reads of its own words.
        wait_low, wait_high = accept_low, accept_high
        waited = False
        if self.pending is not None:
            apply_cycle = self.pending[0]
            blocked = (writes and pair is not None) or (reads and pair == self.pending[1])
            if blocked and accept_low <= apply_cycle + 2:
                wait_low = max(wait_low, apply_cycle + 2)
                wait_high = max(wait_high, apply_cycle + 2 + 8)
                waited = True
            if apply_cycle + 2 <= wait_low:
                self.pending = None

        if writes and pair is not None:
            return self.wide_write(op, word, pair, wait_low, wait_high, handshake, waited)

        land_low = self.free_cycle(wait_low + 2)
        land_high = self.free_cycle(wait_high + 12) + 4
        end = (land_low + 2, land_high + 6 + handshake)
        if op.latency_max == 0:
            op.latency_max = 520 if waited else 12

        window = self.sys_reset_hits(op, (accept_low, accept_high), land_low, land_high)
        if window is not None:
            op.resp = RESP_SLVERR
            op.latency_max = 1000
            op.rmask = 0
            op.aborted_by_reset = True
            return (window.assert_low, window.release + 40)

        if writes:
            mask = strobe_mask(op.strb)
            old = self.gains_shadow[word]
            value = ((old or 0) & ~mask) | (op.data & mask)
            if old is None and mask != 0xFFFFFFFF:
                value = None
            self.gains_shadow[word] = value
            self.gains[word].change(land_low, land_high, value)
        if reads:
            value = self.gains_shadow[word]
            if value is None:
                op.rdata, op.rmask = 0, 0
            else:
                op.rdata, op.rmask = value, 0xFFFFFFFF
        return end

    def read_then_write(self, op, word, accept_low, accept_high):
        """A read, then a write accepted behind it while the read waits.

        Only the case where a sys reset cuts both is modelled: both end in
        SLVERR and the write never reaches the memory."""
        if word in self.wide_low or word - 1 in self.wide_low:
            raise ValueError("a read ahead of a write is modelled on narrow words only")
        write_accept_high = accept_high + 2 * op.wvalid_delay + 4
        land_low = self.free_cycle(accept_low + 2)
        land_high = self.free_cycle(accept_high + 12) + 4
        window = self.sys_reset_hits(op, (accept_low, write_accept_high), land_low, land_high)
        if window is None:
            raise ValueError("a read ahead of a write at cycle %d is modelled only when "
                             "a sys reset cuts both" % op.cycle)
        op.resp = RESP_SLVERR
        op.latency_max = 1000
        op.rmask = 0
        return (window.assert_low, window.release + 40)

    def wide_write(self, op, word, pair, low, high, handshake, waited):
        if op.latency_max == 0:
            op.latency_max = 520 if waited else 3
        end = (low + 2, high + 4 + handshake)
        if word == pair:
            self.staged = (pair, op.data, op.strb)
            return end
        if self.staged is None or self.staged[0] != pair:
            op.resp = RESP_SLVERR
            return end
        _, low_data, low_strb = self.staged
        self.staged = None
        apply_cycle = self.next_apply(high + 8)
        if low <= apply_cycle <= high + 8:
            raise AmbiguousStimulus(
                "wide pair completed at cycle %d near window cycle 250 (%s)"
                % (op.cycle, op.note))
        self.pending = (apply_cycle, pair, (self.gains_shadow[pair], self.gains_shadow[pair + 1]))
        for target, data, strb in ((pair, low_data, low_strb), (pair + 1, op.data, op.strb)):
            mask = strobe_mask(strb)
            old = self.gains_shadow[target]
            value = ((old or 0) & ~mask) | (data & mask)
            if old is None and mask != 0xFFFFFFFF:
                value = None
            self.gains_shadow[target] = value
            self.gains[target].change(apply_cycle, apply_cycle + 2, value)
        return end
