# ============================================================================
# timeline.py - values whose change time is known to a window
# ============================================================================

from .reference import AmbiguousStimulus


class Timeline:
    """A value that changes at some cycle inside each recorded window."""

    def __init__(self, name, initial):
        self.name = name
        self.initial = initial
        self.changes = []

    def change(self, low, high, value):
        self.changes.append((low, high, value))

    def last(self):
        return self.changes[-1][2] if self.changes else self.initial

    def at(self, cycle, mask=None, what=""):
        value = self.initial
        for low, high, new in self.changes:
            if high <= cycle:
                value = new
                continue
            if low <= cycle:
                differs = (value != new if mask is None or value is None or new is None
                           else (value ^ new) & mask)
                if differs:
                    raise AmbiguousStimulus(
                        "%s read at cycle %d while %s changes in [%d, %d]"
                        % (what or "value", cycle, self.name, low, high))
                value = new
        return value

    def window(self, low, high, mask=None, what=""):
        """The value over a whole window of cycles, which must not change."""
        first = self.at(low, mask, what)
        for change_low, change_high, new in self.changes:
            if change_high > low and change_low <= high:
                differs = (first != new if mask is None or first is None or new is None
                           else (first ^ new) & mask)
                if differs:
                    raise AmbiguousStimulus(
                        "%s over [%d, %d] while %s changes in [%d, %d]"
                        % (what or "value", low, high, self.name,
                           change_low, change_high))
        return first
