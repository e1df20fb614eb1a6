# ============================================================================
# reference.py - reference edges, pre-divider and timestamp detector
# ============================================================================

import bisect

from .scenario import (FINE_PER_CYCLE, FRACTION_BITS, SEGMENT_CONTINUE,
                       SEGMENT_START, SEGMENT_STOP)

# Rising edges that clock the reference-domain reset synchronizer before the
# pre-divider counts. The edge after them is the first counted edge.
SYNC_EDGES = 2


class AmbiguousStimulus(Exception):
    pass


# ----------------------------------------------------------------------------
# Edge generation
# ----------------------------------------------------------------------------

def reference_edges(segments, end_fine):
    """Rising edges of one input as integer fine positions from cycle 0.

    The same integer recursion runs in the testbench: a segment takes effect
    at the first edge at or after its time."""
    edges = []
    running = False
    x = period = drift = 0
    index = 0
    while True:
        pending = segments[index] if index < len(segments) else None
        if not running:
            if pending is None:
                break
            if pending.kind == SEGMENT_START:
                x = pending.time_q
                period = pending.period_q
                drift = pending.drift_q
                running = True
            index += 1
            continue
        if pending is not None and x >= pending.time_q:
            if pending.kind == SEGMENT_CONTINUE:
                x += pending.step_q
                period = pending.period_q
                drift = pending.drift_q
            elif pending.kind == SEGMENT_STOP:
                running = False
            else:
                x = pending.time_q
                period = pending.period_q
                drift = pending.drift_q
            index += 1
            continue
        position = x >> FRACTION_BITS
        if position >= end_fine:
            break
        edges.append(position)
        x += period
        period += drift
        if period <= 0:
            raise ValueError("reference period must stay positive")
    return edges


def test_mode_edges(edges, intervals):
    """Edges that a reference domain counts when test_mode is high in intervals.

    Each interval (on, off) has test_mode rising and falling three quarters
    into those cycles, with both clocks low. The domain then runs on
    scan_clk, which the testbench drives like sys_clk, so its edges are the
    rising edges of cycles on + 1 to off, and the input's own edges in that
    time are not seen. The input must be low at both switches, or the clock
    mux would make an edge of its own. Returns the edges and the scan edges."""
    kept = list(edges)
    scan = []
    for on, off in intervals:
        for switch in (on * FINE_PER_CYCLE + 48, off * FINE_PER_CYCLE + 48):
            for index, position in enumerate(edges):
                # the shorter gap beside an edge is its period, since a
                # stop leaves a long gap after the last edge
                gaps = [edges[index + 1] - position] if index + 1 < len(edges) else []
                if index:
                    gaps.append(position - edges[index - 1])
                spacing = min(gaps) if gaps else 0
                if position <= switch <= position + spacing // 2 + 1:
                    raise AmbiguousStimulus(
                        "reference high at the test_mode switch in cycle %d"
                        % (switch >> 6))
        low = on * FINE_PER_CYCLE + 48
        high = off * FINE_PER_CYCLE + 48
        kept = [position for position in kept if not low <= position < high]
        scan.extend(cycle * FINE_PER_CYCLE for cycle in range(on + 1, off + 1))
    return sorted(kept + scan), scan


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

class EnableEpoch:
    """Divided edges of one input between a release and the next clear.

    A release that passed the synchronizer in test mode counts from the
    first edge after the pin, a quarter into its cycle."""

    def __init__(self, edges, on_cycle, off_cycle, ratio, passed=False, scan=()):
        ratio = ratio if ratio else 1
        if passed:
            start = bisect.bisect_left(edges, on_cycle * FINE_PER_CYCLE + FINE_PER_CYCLE // 4)
            sync = 0
        else:
            start = bisect.bisect_left(edges, on_cycle * FINE_PER_CYCLE)
            sync = SYNC_EDGES
        stop = bisect.bisect_left(edges, off_cycle * FINE_PER_CYCLE)
        counted = edges[start + sync:stop]
        self.divided = counted[ratio - 1::ratio]
        self.keys = [position >> 6 for position in self.divided]
        self.on_cycle = on_cycle
        self.off_cycle = off_cycle
        self.scan = scan

    def snapshot(self, cycle, epoch_origin):
        """Timestamp and count held in cycle, relative to the sys epoch."""
        if cycle < self.on_cycle or cycle >= self.off_cycle:
            return (0, 0, None, None)
        index = bisect.bisect_right(self.keys, cycle - 4)
        following = self.divided[index] if index < len(self.divided) else None
        if index == 0:
            return (0, 0, None, following)
        position = self.divided[index - 1]
        if position in self.scan:
            raise AmbiguousStimulus("divided edge on a scan_clk edge at cycle %d" % (position >> 6))
        ts = (position - epoch_origin * FINE_PER_CYCLE) & ((1 << 48) - 1)
        return (ts, index & 0xFFFF, position, following)


class Detector:
    """One input: its epochs, each known at the earliest and latest release."""

    def __init__(self, edges, scan=()):
        self.edges = edges
        self.scan = set(scan)
        self.epochs = []

    def add_epoch(self, on_lo, on_hi, off_lo, off_hi, ratio, passed=False):
        early = EnableEpoch(self.edges, on_lo, off_hi, ratio, passed, self.scan)
        late = EnableEpoch(self.edges, on_hi, off_lo, ratio, passed, self.scan)
        self.epochs.append((on_lo, on_hi, off_lo, off_hi, early, late, ratio))

    def enabled(self, cycle):
        for on_lo, on_hi, off_lo, off_hi, _, _, _ in self.epochs:
            if on_hi <= cycle < off_lo:
                return True
            if on_lo <= cycle < on_hi or off_lo <= cycle < off_hi:
                raise AmbiguousStimulus(
                    "input enable changes around cycle %d" % cycle)
        return False

    def snapshot(self, cycle, epoch_origin, what):
        for on_lo, on_hi, off_lo, off_hi, early, late, ratio in self.epochs:
            if on_lo <= cycle < off_hi:
                if not on_hi <= cycle < off_lo:
                    raise AmbiguousStimulus(
                        "%s: input enable changes around cycle %d" % (what, cycle))
                first = early.snapshot(cycle, epoch_origin)
                second = late.snapshot(cycle, epoch_origin)
                if first[0] != second[0] or (first[2] is None) != (second[2] is None):
                    raise AmbiguousStimulus(
                        "%s: first counted edge unsure at cycle %d" % (what, cycle))
                if ratio > 1 and first[1] != second[1]:
                    raise AmbiguousStimulus(
                        "%s: divided edge phase unsure at cycle %d" % (what, cycle))
                return first
        return 0, 0, None, None
