# ============================================================================
# test_estimator.py - holdover estimator against its faults and float reference
# ============================================================================

import copy
import importlib.util
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, float_ref, gen_cases  # noqa: E402
from model.arith import (RELEASE_1V0, RELEASE_1V1, UPDATE_BUILDOUT, UPDATE_HOLD,  # noqa: E402
                         UPDATE_TRACK, ChannelGains)
from model.builder import default_gains  # noqa: E402
from model.engine import Engine  # noqa: E402

MAX32 = (1 << 32) - 1
GAIN_LIMIT = 1 << 23


# ----------------------------------------------------------------------------
# Fixed-point channel driven by FW
# ----------------------------------------------------------------------------

def fixed_update(estimator, state, gains, kind, word=None):
    """The estimator's part of arith.channel_update, with FW given."""
    if kind == UPDATE_HOLD:
        if state.mode == arith.MODE_LOCK:
            state.mode = arith.MODE_HOLD
            if estimator.clears_on_hold:
                state.p = 0
        estimator.predict(state, gains, True)
        state.FW = arith.holdover_word(state, gains, 1) if word is None else word
        state.phase_alarm = estimator.alarm(state, gains)
        return
    state.mode = arith.MODE_LOCK
    state.phase_alarm = 0
    if kind == UPDATE_TRACK:
        state.FW = word
    estimator.predict(state, gains, kind in estimator.keeps)
    if kind == UPDATE_TRACK:
        estimator.correct(state, gains)


def raw_gains(state, gains):
    """K1 and K2 before their 24-bit saturation, from the predicted state."""
    S = max(1, min(state.P11 + gains.R, arith.MAX48))
    z, _, Y = arith.reciprocal(S)
    return [(arith.sat(arith.shift_left_sat48(P, z - 1) >> 24, 24) * Y) >> 21
            for P in (state.P11, state.P12)]


def tracking(count, level, spread=1 << 12, slope=0, seed=1):
    rng = random.Random(seed)
    return [(UPDATE_TRACK, level + slope * n + rng.randint(-spread, spread))
            for n in range(count)]


def holding(count, word=None):
    return [(UPDATE_HOLD, word)] * count


def start_lock(level):
    return [(UPDATE_BUILDOUT, None)] + tracking(1, level)


# ----------------------------------------------------------------------------
# Covariance and gains over long holdovers
# ----------------------------------------------------------------------------

EXTREME = [pytest.param(R, id="R=%d" % R) for R in (1, MAX32)]

FAULT_PRECISION = ("release 1.0 takes P >>> 24 as every covariance operand, so the "
                   "diagonal loses its sign within a few tracking updates and the gains "
                   "then saturate at +-1")
FAULT_OFFSET = ("release 1.0 integrates its estimated frequency into p in HOLD, so "
                "|p| >>> 16 grows with the offset (and with the error of f, which its "
                "24-bit innovation and covariance leave short of the offset) and passes "
                "PLIM")


def release_params(reason):
    return [pytest.param(RELEASE_1V0, marks=pytest.mark.xfail(strict=True, reason=reason)),
            pytest.param(RELEASE_1V1)]


@pytest.mark.parametrize("R", EXTREME)
@pytest.mark.parametrize("release", release_params(FAULT_PRECISION))
def test_covariance_survives_long_holdovers(release, R):
    gains = ChannelGains(**default_gains(0, Q0=MAX32, Q1=MAX32, Q2=MAX32, R=R))
    estimator = arith.ESTIMATORS[release]
    state = arith.initial_state(release)
    lock = start_lock(gen_cases.OFFSET_FW) + tracking(200, gen_cases.OFFSET_FW)
    steps = lock + holding(30000) + tracking(200, gen_cases.OFFSET_FW, seed=2) + holding(3000)
    held = None
    for number, (kind, word) in enumerate(steps):
        if kind == UPDATE_TRACK:
            predicted = copy.copy(state)
            estimator.predict(predicted, gains, False)
            for name, gain in zip(("K1", "K2"), raw_gains(predicted, gains)):
                assert -GAIN_LIMIT < gain < GAIN_LIMIT, "%s = %d in update %d" % (name, gain,
                                                                                 number)
        X = state.P11 + 2 * state.P12 + state.P22 + gains.Q1
        if kind == UPDATE_HOLD and held is None and X > arith.MAX48:
            held = number
        fixed_update(estimator, state, gains, kind, word)
        for name in ("P00", "P11", "P22"):
            assert getattr(state, name) >= 0, "%s < 0 in update %d" % (name, number)
    # the block hold comes within tens of updates
    assert held is not None and held - len(lock) < 50


# ----------------------------------------------------------------------------
# Constant offset tracked, then lost
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("release", release_params(FAULT_OFFSET))
def test_constant_offset_holds_over_without_alarm(release):
    gains = ChannelGains(**default_gains(0, Q2=1 << 10, PLIM=gen_cases.OFFSET_PLIM))
    estimator = arith.ESTIMATORS[release]
    state = arith.initial_state(release)
    for kind, word in start_lock(gen_cases.OFFSET_FW) + tracking(300, gen_cases.OFFSET_FW):
        fixed_update(estimator, state, gains, kind, word)
    for number in range(400):
        fixed_update(estimator, state, gains, UPDATE_HOLD)
        assert not state.phase_alarm, "alarm in holdover update %d" % number
        assert abs(state.FW - gen_cases.OFFSET_FW) < 1 << 20


# ----------------------------------------------------------------------------
# Bound against the floating-point reference
# ----------------------------------------------------------------------------

QUANTITIES = ("f", "d", "FW", "p", "P00", "P01", "P02", "P11", "P12", "P22")


def engine_sequences(scenario, release):
    """Each channel's updates in a run: (kind, gains, word, state after).

    word is the loop's FW of a tracking update and the averager's word of a
    HOLD update from the averager."""
    sequences = {}
    original = arith.channel_update

    def recorder(state, gains, active, snapshot, source, release):
        kind, word = original(state, gains, active, snapshot, source, release)
        given = None
        if kind == UPDATE_TRACK or (kind == UPDATE_HOLD and not source):
            given = word
        sequences.setdefault(id(state), (state, []))[1].append(
            (kind, gains, given, copy.copy(state)))
        return kind, word

    arith.channel_update = recorder
    try:
        Engine(scenario, release).run()
    finally:
        arith.channel_update = original
    return [updates for _, updates in sequences.values()]


def replay(sequence, release=RELEASE_1V1, estimator=None):
    """Fixed-point and float states after every update of one channel."""
    estimator = estimator or arith.ESTIMATORS[release]
    fixed = arith.initial_state(release)
    real = float_ref.FloatEstimator()
    holds = 0
    for kind, gains, word, _ in sequence:
        fixed_update(estimator, fixed, gains, kind, word)
        float_ref.update(real, gains, kind, word)
        holds = holds + 1 if kind == UPDATE_HOLD else 0
        yield copy.copy(fixed), copy.copy(real), holds, gains


def long_case(averager_word=None):
    """Lock with drift, a holdover past the block hold, LOCK again, a second holdover."""
    gains = ChannelGains(**default_gains(0, A=gen_cases.BRACKET_A,
                                         A2=gen_cases.BRACKET_A ** 2 >> 16, Q2=1 << 16))
    steps = (start_lock(gen_cases.OFFSET_FW)
             + tracking(300, gen_cases.OFFSET_FW, slope=1000)
             + holding(5000, averager_word)
             + tracking(300, gen_cases.OFFSET_FW, slope=1000, seed=2)
             + holding(3000, averager_word))
    return [(kind, gains, word, None) for kind, word in steps]


# |fixed - float| <= BOUND[x] + |float| / 2^16, and for p also A per HOLD
# update since the last LOCK update, since g is floored
BOUND = {"f": 1 << 20, "d": 1 << 22, "FW": 1 << 13, "p": 1 << 20,
         "P00": 4, "P01": 1 << 15, "P02": 1 << 9,
         "P11": 1 << 12, "P12": 1 << 8, "P22": 1 << 15}
RELATIVE = 2.0 ** -16


def bound_violations(sequence, release=RELEASE_1V1, estimator=None):
    violations = []
    for number, (fixed, real, holds, gains) in enumerate(replay(sequence, release, estimator)):
        for name, absolute in BOUND.items():
            value = getattr(real, name)
            limit = absolute + RELATIVE * abs(value)
            if name == "p":
                limit += abs(gains.A) * holds
            if abs(getattr(fixed, name) - value) > limit:
                violations.append("update %d: %s %d against %.0f" % (number, name,
                                                                    getattr(fixed, name), value))
    return violations


_bench = {}


def bench_sequences():
    if not _bench:
        scenario = gen_cases.run_holdover(RELEASE_1V1).scenario
        _bench["holdover"] = engine_sequences(scenario, RELEASE_1V1)
    return _bench["holdover"]


def test_replay_matches_engine():
    for sequence in bench_sequences():
        for (fixed, _, _, _), (_, _, _, engine) in zip(replay(sequence), sequence):
            for name in QUANTITIES:
                assert getattr(fixed, name) == getattr(engine, name), name


def test_bench_holdover_follows_float_reference():
    for sequence in bench_sequences():
        violations = bound_violations(sequence)
        assert not violations, violations[:5]


@pytest.mark.parametrize("averager_word", [None, gen_cases.OFFSET_FW + 12345678],
                         ids=["estimator", "averager"])
def test_long_case_follows_float_reference(averager_word):
    sequence = long_case(averager_word)
    gains = sequence[0][1]
    held = False
    for fixed, _, holds, _ in replay(sequence):
        X = fixed.P11 + 2 * fixed.P12 + fixed.P22 + gains.Q1
        held = held or (holds and X > arith.MAX48)
    assert held
    violations = bound_violations(sequence)
    assert not violations, violations[:5]


def load_bad_estimator():
    path = os.path.join(ROOT, "tests", "cases", "estimator_24bit_operands.py")
    spec = importlib.util.spec_from_file_location("estimator_24bit_operands", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.ESTIMATOR


@pytest.mark.parametrize("bad", ["1.0 arithmetic", "24-bit operands"])
def test_bound_check_fails_on_bad_arithmetic(bad):
    """The bound check must report the 1.0 arithmetic, and the 1.1 estimator
    with 1.0's 24-bit covariance operands (tests/cases/estimator_24bit_operands.py),
    on the bench's holdover run and on the long case."""
    if bad == "1.0 arithmetic":
        release, estimator = RELEASE_1V0, None
    else:
        release, estimator = RELEASE_1V1, load_bad_estimator()
    assert any(bound_violations(sequence, release, estimator)
               for sequence in bench_sequences())
    assert bound_violations(long_case(), release, estimator)
