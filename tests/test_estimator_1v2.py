# ============================================================================
# test_estimator_1v2.py - holdover estimator cases in physical units
# ============================================================================

import importlib.util
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, float_ref, gen_cases  # noqa: E402
from model.arith import (RELEASE_1V1, RELEASE_1V2, UPDATE_BUILDOUT, UPDATE_HOLD,  # noqa: E402
                         UPDATE_PREDICT, UPDATE_TRACK, ChannelGains, EstimatorUnits)
from model.builder import default_gains  # noqa: E402
import test_estimator  # noqa: E402
from test_estimator import fixed_update  # noqa: E402

OFFSET = 4.6e-6
SMALLEST_DRIFT = 1e-11 / 86400
LARGEST_DRIFT = 1e-8

FAULT_SLOW = ("release 1.1 advances the covariance in every update, so between two "
              "edges of a 1 Hz reference P11 passes 2^47, the (f, d) block is held while "
              "the reference is tracked, and the drift estimate diverges")
FAULT_RESOLUTION = ("release 1.1 holds d in FW units per update, 4.6e-10 per second at "
                    "eight channels, so a drift of 1e-11 per day is 0")
FAULT_PREDICTION = ("release 1.1 writes p as 0 in every LOCK update, so a holdover that "
                    "follows prediction-only updates starts from p = 0")
FAULT_ZERO_NOISE = ("release 1.1 floors (K2 * P12'L) >>> 22 to 0 once K2 P12' is below "
                    "2^23, so with Q1 = Q2 = 0 P22 stalls and P11 leaves the reference")
FAULT_FLOORED_G = ("release 1.1 floors g, so an averager word one FW unit above f gives "
                   "g = -1 in every HOLD update and |p| >>> 16 passes PLIM")


def releases(reason):
    return [pytest.param(RELEASE_1V1, marks=pytest.mark.xfail(strict=True, reason=reason)),
            pytest.param(RELEASE_1V2)]


# ----------------------------------------------------------------------------
# Fixed-point channel beside the floating-point reference
# ----------------------------------------------------------------------------

class Channel:
    def __init__(self, release, channels, **changes):
        self.release = release
        self.units = EstimatorUnits(release, channels)
        self.gains = ChannelGains(**default_gains(0, **changes))
        self.estimator = arith.ESTIMATORS[release]
        self.fixed = arith.initial_state(release)
        self.real = float_ref.new_state(release)
        self.update_real = float_ref.update_of(release)
        self.since_edge = 0

    def update(self, kind, word=None):
        fixed_update(self.estimator, self.fixed, self.gains, kind, word)
        self.update_real(self.real, self.gains, kind, word)
        self.since_edge = 0 if kind in (UPDATE_TRACK, UPDATE_BUILDOUT) else self.since_edge + 1

    def advance(self, count):
        """count prediction-only updates, frequency terms only where that is quicker."""
        if self.release == RELEASE_1V1:
            for _ in range(count):
                self.update(UPDATE_PREDICT)
            return
        arith.frequency_advance_1v2(self.fixed, self.gains, count)
        float_ref.advance_1v2(self.real, self.gains, count)
        self.since_edge += count

    def frequency(self):
        return self.units.frequency(self.fixed)

    def drift(self):
        return self.units.drift(self.fixed)

    def block_moved(self):
        return (self.fixed.P11, self.fixed.P12, self.fixed.P22)


def edges_of(channel, seconds, count, drift, sigma, seed=1, start=0.0):
    """Tracking updates of a reference at OFFSET with drift, count edges apart."""
    rng = random.Random(seed)
    spacing = channel.units.updates(seconds)
    for number in range(count):
        time = start + number * spacing / channel.units.rate
        truth = OFFSET + drift * time
        word = round(channel.units.fw(truth + rng.gauss(0.0, sigma)))
        channel.update(UPDATE_TRACK, word)
        yield number, truth
        channel.advance(spacing - 1)


# ----------------------------------------------------------------------------
# Bound against the floating-point reference
# ----------------------------------------------------------------------------

# |fixed - float| <= BOUND[x] + |float| / 2^16, and for p also |A| for each
# update since the last edge, for P00 to P02 a quarter LSB
BOUND = {"f": 1 << 28, "d": 1 << 37, "FW": 1 << 15, "p": 1 << 4,
         "P00": 4, "P01": 1 << 11, "P02": 1 << 12,
         "P11": 1 << 19, "P12": 1 << 19, "P22": 1 << 21}
FREQUENCY_WORDS = ("f", "d", "FW")
RELATIVE = 2.0 ** -16
TIME_ERROR_TERMS = ("P00", "P01", "P02")
TIME_ERROR_ALLOWANCE = 0.25


def values(state):
    named = {name: getattr(state, name) for name in BOUND}
    if isinstance(state, float_ref.FloatEstimator1v2):
        named["f"] = state.frequency()
    elif hasattr(state, "fine"):
        named["f"] = state.f + state.fine / 2.0 ** 32
    return named


def excess(channel, name):
    """|fixed - float| beyond the relative term and the allowances per update."""
    fixed, real = values(channel.fixed)[name], values(channel.real)[name]
    allowed = RELATIVE * abs(real)
    if name == "p":
        allowed += abs(channel.gains.A) * channel.since_edge
    elif name in TIME_ERROR_TERMS and channel.release == RELEASE_1V2:
        allowed += TIME_ERROR_ALLOWANCE * channel.since_edge
    return abs(fixed - real) - allowed


def violations(channel, where, names=None):
    bound = BOUND if channel.release == RELEASE_1V2 else test_estimator.BOUND
    return ["%s: %s %.6g against %.6g" % (where, name, values(channel.fixed)[name],
                                          values(channel.real)[name])
            for name in names or bound if excess(channel, name) > bound[name]]


# ----------------------------------------------------------------------------
# 1 Hz reference tracked, then lost
# ----------------------------------------------------------------------------

ONE_HERTZ_SIGMA = 1e-11
ONE_HERTZ_DRIFT = 1e-10
ONE_HERTZ_EDGES = 150
HOLDOVER_SECONDS = 600


@pytest.mark.parametrize("channels", [8, 10])
@pytest.mark.parametrize("release", releases(FAULT_SLOW))
def test_one_hertz_reference_converges_and_holds_over(release, channels):
    units = EstimatorUnits(release, channels)
    channel = Channel(release, channels, R=units.r_word(ONE_HERTZ_SIGMA),
                      Q1=units.q1_word(1e-26), Q2=units.q2_word(1e-30))
    channel.update(UPDATE_BUILDOUT)
    found = []
    for number, truth in edges_of(channel, 1.0, ONE_HERTZ_EDGES, ONE_HERTZ_DRIFT,
                                  ONE_HERTZ_SIGMA):
        found += violations(channel, "edge %d" % number)
        # converging within 30 edges and never losing it
        if number >= 30:
            assert abs(channel.frequency() - truth) < 2e-11, "f at edge %d" % number
            assert abs(channel.drift() - ONE_HERTZ_DRIFT) < 0.02 * ONE_HERTZ_DRIFT, \
                "d at edge %d" % number
        assert abs(channel.drift()) < 1e-6, "d at edge %d" % number
    assert not found, found[:5]

    lost = ONE_HERTZ_EDGES / 1.0
    channel.update(UPDATE_HOLD)
    channel.advance(units.updates(HOLDOVER_SECONDS))
    truth = OFFSET + ONE_HERTZ_DRIFT * (lost + HOLDOVER_SECONDS)
    assert abs(channel.frequency() - truth) < 2e-11
    assert not violations(channel, "holdover", FREQUENCY_WORDS)


# ----------------------------------------------------------------------------
# Smallest and largest drift
# ----------------------------------------------------------------------------

# Drift, FW noise (the FW word's own rounding where 0), R, tracked edges at
# 1 Hz, holdover, and the accepted error of the held frequency
DRIFTS = {
    "smallest": (SMALLEST_DRIFT, 0.0, 1 << 20, 1500, 3600.0, 5e-14),
    "largest": (LARGEST_DRIFT, 1e-11, None, 150, 600.0, 5e-11),
}


@pytest.mark.parametrize("case", sorted(DRIFTS))
@pytest.mark.parametrize("release", releases(FAULT_RESOLUTION))
def test_drift_resolved_and_held(release, case):
    drift, sigma, R, edges, holdover, accepted = DRIFTS[case]
    units = EstimatorUnits(release, 8)
    assert units.d_word(SMALLEST_DRIFT) >= 100
    assert units.d_word(LARGEST_DRIFT) <= arith.MAX48
    channel = Channel(release, 8, R=R or units.r_word(sigma), Q1=0, Q2=0)
    channel.update(UPDATE_BUILDOUT)
    drifts = []
    for number, truth in edges_of(channel, 1.0, edges, drift, sigma, seed=3):
        if number >= edges // 2:
            drifts.append(channel.drift())
    mean = sum(drifts) / len(drifts)
    assert abs(mean - drift) < 0.1 * drift
    assert abs(channel.drift() - drift) < 0.5 * drift

    channel.update(UPDATE_HOLD)
    channel.advance(units.updates(holdover))
    truth = OFFSET + drift * (edges + holdover)
    assert abs(channel.frequency() - truth) < accepted
    assert not violations(channel, "holdover", FREQUENCY_WORDS)


# ----------------------------------------------------------------------------
# Holdover after prediction-only updates
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("release", releases(FAULT_PREDICTION))
def test_holdover_after_prediction_keeps_time_error(release):
    """A drift of 2 FW units per update, 1 Hz edges, lost one second after the last."""
    units = EstimatorUnits(release, 8)
    channel = Channel(release, 8, Q0=0, PLIM=1 << 31)
    word = round(units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    channel.update(UPDATE_TRACK, word)
    state = channel.fixed
    state.f, state.d = word, 2 << units.fine_bits
    state.fine = 0
    state.P11 = state.P12 = state.P22 = 0
    spacing = units.updates(1.0)
    for _ in range(spacing - 1):
        fixed_update(channel.estimator, state, channel.gains, UPDATE_PREDICT)
    fixed_update(channel.estimator, state, channel.gains, UPDATE_HOLD)

    # a (f - u) summed over the updates since the edge, in 2^16 FW x updates
    expected = 2 * spacing * (spacing - 1) / 2 / 2 ** 16
    seconds = (abs(state.p) >> 16) / 2 ** 32 / units.rate
    assert abs((abs(state.p) >> 16) - expected) < 0.01 * expected
    assert 0.45e-9 < seconds < 0.47e-9
    channel.gains.PLIM = int(0.9 * expected)
    assert channel.estimator.alarm(state, channel.gains)


# ----------------------------------------------------------------------------
# Bound with no process noise
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("release", releases(FAULT_ZERO_NOISE))
def test_bound_holds_without_process_noise(release):
    """The long case of test_estimator with Q1 = Q2 = 0, edge in every update."""
    channel = Channel(release, 8, A=0x00018D37, A2=0x00018D37 ** 2 >> 16, Q1=0, Q2=0)
    rng = random.Random(1)
    level = round(channel.units.fw(OFFSET))
    found = []
    channel.update(UPDATE_BUILDOUT)
    steps = ([(UPDATE_TRACK, 1000)] * 300 + [(UPDATE_HOLD, 0)] * 5000
             + [(UPDATE_TRACK, 1000)] * 300 + [(UPDATE_HOLD, 0)] * 3000)
    for number, (kind, slope) in enumerate(steps):
        word = None
        if kind == UPDATE_TRACK:
            word = level + slope * number + rng.randint(-(1 << 12), 1 << 12)
        channel.update(kind, word)
        found += violations(channel, "update %d" % number)
    assert not found, found[:5]


# ----------------------------------------------------------------------------
# Averager holdover one unit above f
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("release", releases(FAULT_FLOORED_G))
def test_averager_one_unit_above_f_raises_no_alarm(release):
    channel = Channel(release, 8, Q0=0, Q1=0, Q2=0, PLIM=1000)
    level = round(channel.units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    for _ in range(300):
        channel.update(UPDATE_TRACK, level)
    word = channel.fixed.f + 1
    for number in range(10000):
        fixed_update(channel.estimator, channel.fixed, channel.gains, UPDATE_HOLD, word)
        assert not channel.fixed.phase_alarm, "alarm in HOLD update %d" % number


# ----------------------------------------------------------------------------
# Bench holdover run and long case against the floating-point reference
# ----------------------------------------------------------------------------

_bench = {}


def bench_sequences():
    if not _bench:
        scenario = gen_cases.run_holdover(RELEASE_1V2).scenario
        _bench["holdover"] = test_estimator.engine_sequences(scenario, RELEASE_1V2)
    return _bench["holdover"]


def replay(sequence, estimator=None):
    """Channel after every update of a recorded sequence: (number, channel)."""
    channel = Channel(RELEASE_1V2, 8)
    if estimator:
        channel.estimator = estimator
    for number, (kind, gains, word, _) in enumerate(sequence):
        channel.gains = gains
        channel.update(kind, word)
        yield number, channel


def sequence_violations(sequence, estimator=None):
    found = []
    for number, channel in replay(sequence, estimator):
        found += violations(channel, "update %d" % number)
    return found


def test_replay_matches_engine_1v2():
    for sequence in bench_sequences():
        for (_, channel), (_, _, _, engine) in zip(replay(sequence), sequence):
            for name in test_estimator.QUANTITIES + ("fine", "step"):
                assert getattr(channel.fixed, name) == getattr(engine, name), name


def test_bench_holdover_follows_float_reference_1v2():
    for sequence in bench_sequences():
        found = sequence_violations(sequence)
        assert not found, found[:5]


@pytest.mark.parametrize("averager_word", [None, gen_cases.OFFSET_FW + 12345678],
                         ids=["estimator", "averager"])
def test_long_case_follows_float_reference_1v2(averager_word):
    found = sequence_violations(test_estimator.long_case(averager_word))
    assert not found, found[:5]


def test_time_error_terms_hold_their_bound_within_a_step():
    channel = Channel(RELEASE_1V2, 8, Q0=0, Q1=0, Q2=0)
    level = round(channel.units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    for _ in range(300):
        channel.update(UPDATE_TRACK, level)

    # The floored A products leave P00 at 0 here, so the bound without its
    # allowance per update must fail.
    beyond = 0.0
    for number in range(1, arith.STEP_UPDATES + 1):
        channel.update(UPDATE_HOLD)
        assert not violations(channel, "HOLD update %d" % number, TIME_ERROR_TERMS)
        raw = excess(channel, "P00") + TIME_ERROR_ALLOWANCE * number
        beyond = max(beyond, raw - BOUND["P00"])
    assert beyond > 0


def load_bad_estimator():
    path = os.path.join(ROOT, "tests", "cases", "estimator_1v2_unscaled_k2.py")
    spec = importlib.util.spec_from_file_location("estimator_1v2_unscaled_k2", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.ESTIMATOR


def test_bound_check_fails_on_bad_arithmetic_1v2():
    """The bound check must report release 1.2 with K2 in Q0.23 of P12 / S, as 1.1
    scales it (tests/cases/estimator_1v2_unscaled_k2.py), on the bench's holdover
    run and on the long case."""
    bad = load_bad_estimator()
    assert any(sequence_violations(sequence, bad) for sequence in bench_sequences())
    assert sequence_violations(test_estimator.long_case(), bad)


# ----------------------------------------------------------------------------
# Prediction runs and the block hold
# ----------------------------------------------------------------------------

STEP_WORDS = ("f", "fine", "d", "step", "P11", "P12", "P22")


def test_frequency_advance_matches_updates():
    gains = ChannelGains(**default_gains(0, Q1=12345, Q2=67890))
    estimator = arith.ESTIMATORS[RELEASE_1V2]
    one = arith.initial_state(RELEASE_1V2)
    for kind, word in [(UPDATE_BUILDOUT, None), (UPDATE_TRACK, 1 << 30), (UPDATE_TRACK, 1 << 30)]:
        fixed_update(estimator, one, gains, kind, word)
    one.d = -987654321
    run = arith.ChannelState(**vars(one))
    for _ in range(40000):
        fixed_update(estimator, one, gains, UPDATE_PREDICT)
    arith.frequency_advance_1v2(run, gains, 40000)
    for name in STEP_WORDS:
        assert getattr(run, name) == getattr(one, name), name


def test_block_holds_in_long_holdovers_1v2():
    """Q1 = Q2 = 2^32 - 1: the block is held within 50 steps and stays usable."""
    channel = Channel(RELEASE_1V2, 8, Q1=arith.MAX32, Q2=arith.MAX32)
    level = round(channel.units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    for _ in range(300):
        channel.update(UPDATE_TRACK, level)
    channel.update(UPDATE_HOLD)
    held = None
    for step in range(200):
        before = channel.block_moved()
        channel.advance(arith.STEP_UPDATES)
        if channel.block_moved() == before:
            held = step
            break
    assert held is not None and held < 50
    state = channel.fixed
    assert state.P11 >= 0 and state.P22 >= 0 and state.P12 ** 2 <= state.P11 * state.P22 * 2 ** 2
    channel.update(UPDATE_BUILDOUT)
    channel.update(UPDATE_TRACK, level)
    assert abs(channel.frequency() - OFFSET) < 1e-10
