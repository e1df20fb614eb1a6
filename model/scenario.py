# ============================================================================
# scenario.py - stimulus of one bench run
# ============================================================================

from dataclasses import dataclass, field

FINE_PER_CYCLE = 64
FRACTION_BITS = 32
ONE = 1 << FRACTION_BITS

SEGMENT_CONTINUE = 0
SEGMENT_START = 1
SEGMENT_STOP = 2

AXI_WRITE = 1
AXI_READ = 2
AXI_WRITE_READ = 3

RESP_OKAY = 0
RESP_SLVERR = 2

PIN_RST = 1
PIN_CFG_RST = 2
PIN_BOTH_RST = 3
PIN_SYNTH_STATUS = 4
PIN_ALARM_CHECK = 5
PIN_END = 6
PIN_TEST_MODE = 7

AXI_FLAG_UNCHECKED = 1

PHASE_ANY = 0
PHASE_CFG_LOW = 1
PHASE_CFG_HIGH = 2

START_RELEASE_CYCLE = 16


def test_mode_at(pins, cycle):
    """Level of test_mode that a reset pin moved in cycle sees.

    test_mode moves three quarters into its cycle, after the clocks' edges
    there, and the resets a quarter into theirs."""
    level = 0
    for op in sorted(pins, key=lambda item: item.cycle):
        if op.kind == PIN_TEST_MODE and op.cycle < cycle:
            level = op.value
    return level


def frame_cycles(channels):
    return 96 * channels + 256


def fine(value):
    """Fine units (float or int) as a Q32 fixed-point number."""
    return int(round(value * ONE))


def period_from_ns(period_ns, sys_period_ns):
    return int(round(period_ns / sys_period_ns * FINE_PER_CYCLE * ONE))


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Segment:
    input: int
    kind: int
    time_q: int
    period_q: int = 0
    drift_q: int = 0
    step_q: int = 0


@dataclass
class AxiOp:
    cycle: int
    kind: int
    addr: int
    data: int = 0
    strb: int = 0xF
    accept_max: int = 1
    latency_max: int = 0
    ready_delay: int = 0
    wvalid_delay: int = 0
    flags: int = 0
    note: str = ""
    # Issue cycle of the stimulus when the model is given another one. The
    # model widens every acceptance to a window of cycles, so an operation
    # that must land in one exact cycle is issued there while the model sees
    # it a few cycles away, where its outcome is certain. Whatever the write
    # decides must then be judged by the testbench's own checks, since the
    # model's words follow the other cycle.
    stim_cycle: int = None
    # filled by the model
    resp: int = RESP_OKAY
    rdata: int = 0
    rmask: int = 0


@dataclass
class PinOp:
    cycle: int
    kind: int
    value: int = 0
    phase: int = PHASE_ANY
    note: str = ""


@dataclass
class Scenario:
    name: str
    channels: int = 8
    end_cycle: int = 0
    segments: list = field(default_factory=list)
    axi: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    description: str = ""

    @property
    def frame(self):
        return frame_cycles(self.channels)
