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


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

class EnableEpoch:
    """Divided edges of one input between a release and the next clear."""

    def __init__(self, edges, on_cycle, off_cycle, ratio):
        ratio = ratio if ratio else 1
        start = bisect.bisect_left(edges, on_cycle * FINE_PER_CYCLE)
        stop = bisect.bisect_left(edges, off_cycle * FINE_PER_CYCLE)
        counted = edges[start + SYNC_EDGES:stop]
        self.divided = counted[ratio - 1::ratio]
        self.keys = [position >> 6 for position in self.divided]
        self.on_cycle = on_cycle
        self.off_cycle = off_cycle

    def snapshot(self, cycle, epoch_origin):
        """Timestamp and count held in cycle, relative to the sys epoch."""
        if cycle < self.on_cycle or cycle >= self.off_cycle:
            return (0, 0, None, None)
        index = bisect.bisect_right(self.keys, cycle - 4)
        following = self.divided[index] if index < len(self.divided) else None
        if index == 0:
            return (0, 0, None, following)
        position = self.divided[index - 1]
        ts = (position - epoch_origin * FINE_PER_CYCLE) & ((1 << 48) - 1)
        return (ts, index & 0xFFFF, position, following)


class Detector:
    """One input: its epochs, each known at the earliest and latest release."""

    def __init__(self, edges):
        self.edges = edges
        self.epochs = []

    def add_epoch(self, on_lo, on_hi, off_lo, off_hi, ratio):
        early = EnableEpoch(self.edges, on_lo, off_hi, ratio)
        late = EnableEpoch(self.edges, on_hi, off_lo, ratio)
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
