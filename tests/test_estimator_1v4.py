# ============================================================================
# test_estimator_1v4.py - release 1.4 estimator cases
# ============================================================================

import importlib.util
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, engine, float_ref, gen_cases  # noqa: E402
from model.arith import (RELEASE_1V2, RELEASE_1V4, UPDATE_BUILDOUT, UPDATE_HOLD,  # noqa: E402
                         UPDATE_TRACK, ChannelGains, EstimatorUnits)
from model.builder import default_gains  # noqa: E402
import test_estimator  # noqa: E402
import test_estimator_1v2  # noqa: E402
import test_review_1v2  # noqa: E402
from test_estimator import fixed_update  # noqa: E402
from test_estimator_1v2 import (DRIFTS, HOLDOVER_SECONDS, LARGEST_DRIFT,  # noqa: E402
                                OFFSET, ONE_HERTZ_DRIFT, ONE_HERTZ_EDGES, ONE_HERTZ_SIGMA,
                                SMALLEST_DRIFT, edges_of)

FAULT_DRIFT_FLOOR = ("release 1.2 has no room below the LSBs of P12 and P22 and a K2 step "
                     "of 2^-37, so P22 stops at 9 LSB, K2 floors to 0 after some 2,500 "
                     "edges and d swings by hundreds of times the smallest drift")
FAULT_Q2_UNIT = ("release 1.2's Q2 LSB is 7.9e-28 per second cubed at eight channels, so a "
                 "drift noise of 1e-30 rounds to Q2 = 0")
FAULT_A2_WORD = ("release 1.2 reads A2 from its own gains word, so an update between the "
                 "writes of A and A2 uses the new A with the old A2")


def releases(reason):
    return [pytest.param(RELEASE_1V2, marks=pytest.mark.xfail(strict=True, reason=reason)),
            pytest.param(RELEASE_1V4)]


# ----------------------------------------------------------------------------
# Fixed-point channel beside the floating-point reference
# ----------------------------------------------------------------------------

ADVANCE = {RELEASE_1V2: arith.frequency_advance_1v2, RELEASE_1V4: arith.frequency_advance_1v4}

# |fixed - float| <= BOUND[x] + |float| / 2^16 plus the allowances of excess().
# Words are compared with their fine words, in the units of the high word.
BOUND = {"f": 1 << 9, "d": 1 << 27, "FW": 1 << 9, "p": 1 << 4,
         "P00": 4, "P01": 1 << 3, "P02": 1 << 3,
         "P11": 1 << 21, "P12": 1 << 20, "P22": 1 << 21}
# An edge in every update
FAST_BOUND = {**BOUND, "f": 1 << 19, "d": 1 << 36, "P12": 1 << 22}
FREQUENCY_WORDS = ("f", "d", "FW")
COVARIANCE_WORDS = ("P11", "P12", "P22")
FINE_WORDS = {"P11": ("fine11", arith.FINE11_BITS), "P12": ("fine12", arith.FINE12_BITS),
              "P22": ("fine22", arith.FINE22_BITS), "d": ("fine_d", arith.FINE_D_BITS)}

# One LSB per update for each floored product and each product left out
TIME_ERROR_ALLOWANCE = {"P00": 4, "P01": 5, "P02": 2}


class Channel(test_estimator_1v2.Channel):
    def __init__(self, release, channels, **changes):
        super().__init__(release, channels, **changes)
        self.tracked = 0
        self.steps = 0
        self.watch = None
        self.bound = BOUND

    def update(self, kind, word=None):
        closes = self.fixed.step == arith.STEP_UPDATES - 1
        super().update(kind, word)
        self.tracked += kind == UPDATE_TRACK
        if kind in (UPDATE_TRACK, UPDATE_BUILDOUT):
            self.steps = 0
        else:
            self.steps += closes

    def advance(self, count):
        """count prediction-only updates; with watch set, compared after each step."""
        while count:
            run = count
            if self.watch is not None and not self.fixed.step & arith.STEP_WAIT:
                run = min(count, arith.STEP_UPDATES - self.fixed.step)
            if not self.fixed.step & arith.STEP_WAIT:
                self.steps += (self.fixed.step + run) >> arith.STEP_LOG
            ADVANCE[self.release](self.fixed, self.gains, run)
            float_ref.advance_1v2(self.real, self.gains, run)
            self.since_edge += run
            count -= run
            if self.watch is not None and self.fixed.step == 0:
                self.watch(self)


def values(state):
    named = {name: getattr(state, name) for name in BOUND}
    if isinstance(state, float_ref.FloatEstimator1v2):
        named["f"] = state.frequency()
        return named
    named["f"] = state.f + state.fine / 2.0 ** 32
    for name, (fine, bits) in FINE_WORDS.items():
        named[name] += getattr(state, fine) / 2.0 ** bits
    return named


def excess(channel, name):
    bound = channel.bound
    fixed, real = values(channel.fixed)[name], values(channel.real)[name]
    allowed = test_estimator_1v2.RELATIVE * abs(real)
    steps = channel.steps
    if name == "p":
        allowed += abs(channel.gains.A) * channel.since_edge
    elif name in TIME_ERROR_ALLOWANCE:
        allowed += TIME_ERROR_ALLOWANCE[name] * channel.since_edge
    elif name == "P11":
        allowed += steps * bound["P12"] + steps ** 2 * bound["P22"]
    elif name == "P12":
        allowed += 2 * steps * bound["P22"]
    return abs(fixed - real) - allowed


def violations(channel, where, names=None):
    return ["%s: %s %.6g against %.6g" % (where, name, values(channel.fixed)[name],
                                          values(channel.real)[name])
            for name in names or BOUND if excess(channel, name) > channel.bound[name]]


# Settled covariance, relative to the reference alone
SETTLED_RELATIVE = {"P11": 2.0 ** -6, "P12": 2.0 ** -5, "P22": 2.0 ** -4}
SETTLED_EDGE = 100
FAST_SETTLED = (1 << 12, arith.STEP_UPDATES)


def relative_error(channel, name):
    fixed, real = values(channel.fixed)[name], values(channel.real)[name]
    return abs(fixed - real) / abs(real) if real else float(fixed != 0)


def settled_covariance_violations(channel, where, names=COVARIANCE_WORDS):
    return ["%s: %s %.6g against %.6g" % (where, name, values(channel.fixed)[name],
                                          values(channel.real)[name])
            for name in names if relative_error(channel, name) > SETTLED_RELATIVE[name]]


def compare_steps(found, settled_from=None):
    """A watch that compares the words after every step between edges."""
    def watch(channel):
        where = "edge %d + step %d" % (channel.tracked - 1, channel.steps)
        found.extend(violations(channel, where))
        if settled_from is not None and channel.tracked > settled_from:
            found.extend(settled_covariance_violations(channel, where))
    return watch


class Worst:
    """Largest excess over the relative term of every word in a case."""

    def __init__(self):
        self.excess = dict.fromkeys(BOUND, 0.0)

    def add(self, channel, names=None):
        for name in names or BOUND:
            self.excess[name] = max(self.excess[name], excess(channel, name) + 0.0)


# ----------------------------------------------------------------------------
# Smallest drift with FW noise (review S2)
# ----------------------------------------------------------------------------

NOISY_SIGMA = 1e-12
NOISY_EDGES = 20000
NOISY_LAST = 2000
# d against the reference once the reference has been tracked for 1,000 edges
SETTLED_EDGES = 1000
SETTLED_D = 1 << 6


def settled_violations(channel, number):
    if number < SETTLED_EDGES or excess(channel, "d") <= SETTLED_D:
        return []
    return ["edge %d: d %.6g against %.6g" % (number, values(channel.fixed)["d"],
                                              values(channel.real)["d"])]


@pytest.mark.parametrize("release", releases(FAULT_DRIFT_FLOOR))
def test_smallest_drift_resolved_with_fw_noise(release):
    units = EstimatorUnits(release, 8)
    channel = Channel(release, 8, R=units.r_word(NOISY_SIGMA), Q1=0, Q2=0)
    channel.update(UPDATE_BUILDOUT)
    worst = 0.0
    found = []
    channel.watch = compare_steps(found)
    for number, _ in edges_of(channel, 1.0, NOISY_EDGES, SMALLEST_DRIFT, NOISY_SIGMA, seed=3):
        assert not violations(channel, "edge %d" % number)
        assert not settled_violations(channel, number)
        assert not found, found[:5]
        if number >= NOISY_EDGES - NOISY_LAST:
            worst = max(worst, abs(channel.drift() - SMALLEST_DRIFT))
    reference = channel.real.d * units.d_lsb
    assert abs(reference - SMALLEST_DRIFT) < 0.05 * SMALLEST_DRIFT
    assert worst < 0.5 * SMALLEST_DRIFT, "d off by %.3g per second" % worst
    # measured 0.5% and 2% on release 1.4
    assert abs(reference - SMALLEST_DRIFT) < 0.006 * SMALLEST_DRIFT
    assert worst < 0.025 * SMALLEST_DRIFT


# ----------------------------------------------------------------------------
# Q2 unit (review S6)
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("release", releases(FAULT_Q2_UNIT))
def test_q2_holds_the_drift_noise_of_the_one_hertz_case(release):
    units = EstimatorUnits(release, 8)
    word = units.q2_word(1e-30)
    assert word >= 1
    held = word / units.q2_word(1.0)
    assert 0.5e-30 < held < 2e-30


def test_q2_largest_value_1v4():
    units = EstimatorUnits(RELEASE_1V4, 8)
    largest = arith.MAX32 / units.q2_word(1.0)
    assert 8e-22 < largest < 9e-22


# ----------------------------------------------------------------------------
# A2 formed from A (review S7)
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("release", releases(FAULT_A2_WORD))
def test_time_error_follows_a_written_without_a2(release):
    """A moves from 1.55 to 3.1 in HOLD while the A2 word keeps 1.55's value."""
    level = round(EstimatorUnits(release, 8).fw(OFFSET))
    runs = []
    for a2 in ("old", "new"):
        channel = Channel(release, 8, A=gen_cases.BRACKET_A, A2=gen_cases.BRACKET_A ** 2 >> 16,
                          Q1=arith.MAX32)
        channel.update(UPDATE_BUILDOUT)
        for _ in range(300):
            channel.update(UPDATE_TRACK, level)
        channel.update(UPDATE_HOLD)
        channel.advance(2 * arith.STEP_UPDATES)
        assert channel.fixed.P11 >> 24
        channel.gains.A = 2 * gen_cases.BRACKET_A
        if a2 == "new":
            channel.gains.A2 = channel.gains.A ** 2 >> 16
        for _ in range(100):
            channel.update(UPDATE_HOLD)
        runs.append(channel.fixed.P00)
    assert runs[0] == runs[1]


def test_a2_saturates_at_its_word():
    assert arith.coefficient_a2(1 << 16) == 1 << 16
    assert arith.coefficient_a2(-(1 << 16)) == 1 << 16
    assert arith.coefficient_a2((1 << 23) - 1) == arith.A2_MAX


# ----------------------------------------------------------------------------
# Bound on the cases of release 1.2, run on 1.4
# ----------------------------------------------------------------------------

# f after the holdover, measured 2.3e-14 and 5.2e-12
HELD_1V4 = {"smallest": 2.5e-14, "largest": 5.5e-12}

def tracked_edges(channel, edges, drift, sigma, found, seed=1, settled_from=SETTLED_EDGE):
    """1 Hz edges, compared at every edge and after every step between edges."""
    channel.watch = compare_steps(found, settled_from)
    for number, truth in edges_of(channel, 1.0, edges, drift, sigma, seed=seed):
        found += violations(channel, "edge %d" % number)
        if number >= settled_from:
            found += settled_covariance_violations(channel, "edge %d" % number)
        yield number, truth
    channel.watch = None


@pytest.mark.parametrize("channels", [4, 8, 10])
def test_one_hertz_reference_converges_and_holds_over_1v4(channels):
    units = EstimatorUnits(RELEASE_1V4, channels)
    channel = Channel(RELEASE_1V4, channels, R=units.r_word(ONE_HERTZ_SIGMA),
                      Q1=units.q1_word(1e-26), Q2=units.q2_word(1e-30))
    assert channel.gains.Q2 >= 1
    channel.update(UPDATE_BUILDOUT)
    found = []
    for number, truth in tracked_edges(channel, ONE_HERTZ_EDGES, ONE_HERTZ_DRIFT,
                                       ONE_HERTZ_SIGMA, found):
        # within 6.5e-12 and 0.35% measured from the 30th edge
        if number >= 30:
            assert abs(channel.frequency() - truth) < 7e-12, "f at edge %d" % number
            assert abs(channel.drift() - ONE_HERTZ_DRIFT) < 0.004 * ONE_HERTZ_DRIFT, \
                "d at edge %d" % number
    assert not found, found[:5]

    lost = ONE_HERTZ_EDGES / 1.0
    channel.update(UPDATE_HOLD)
    channel.advance(units.updates(HOLDOVER_SECONDS))
    truth = OFFSET + ONE_HERTZ_DRIFT * (lost + HOLDOVER_SECONDS)
    assert abs(channel.frequency() - truth) < 2e-11
    assert not violations(channel, "holdover", FREQUENCY_WORDS)


def test_one_hertz_reference_at_largest_q2_1v4():
    """The 1 Hz case at eight channels with Q1 = 0 and Q2 = 2^32 - 1."""
    units = EstimatorUnits(RELEASE_1V4, 8)
    channel = Channel(RELEASE_1V4, 8, R=units.r_word(ONE_HERTZ_SIGMA), Q1=0, Q2=arith.MAX32)
    channel.update(UPDATE_BUILDOUT)
    found = []
    for _ in tracked_edges(channel, ONE_HERTZ_EDGES, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA, found):
        pass
    assert not found, found[:5]


@pytest.mark.parametrize("case", sorted(DRIFTS))
def test_drift_resolved_and_held_1v4(case):
    drift, sigma, R, edges, holdover, accepted = DRIFTS[case]
    units = EstimatorUnits(RELEASE_1V4, 8)
    channel = Channel(RELEASE_1V4, 8, R=R or units.r_word(sigma), Q1=0, Q2=0)
    channel.update(UPDATE_BUILDOUT)
    drifts = []
    found = []
    for number, _ in tracked_edges(channel, edges, drift, sigma, found, seed=3):
        if number >= edges // 2:
            drifts.append(channel.drift())
    assert not found, found[:5]
    mean = sum(drifts) / len(drifts)
    assert abs(mean - drift) < 0.1 * drift
    assert abs(channel.drift() - drift) < 0.5 * drift

    channel.update(UPDATE_HOLD)
    channel.advance(units.updates(holdover))
    truth = OFFSET + drift * (edges + holdover)
    assert abs(channel.frequency() - truth) < min(accepted, HELD_1V4[case])
    assert not violations(channel, "holdover", FREQUENCY_WORDS)


def test_bound_holds_without_process_noise_1v4():
    """The long case with Q1 = Q2 = 0, an edge in every update."""
    channel = Channel(RELEASE_1V4, 8, A=0x00018D37, A2=0x00018D37 ** 2 >> 16, Q1=0, Q2=0)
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


FAST_UPDATES = 3 * arith.STEP_UPDATES


def fast_reference(channel, updates=FAST_UPDATES, drift=1e-9, sigma=1e-12, seed=5):
    """An edge in every update (a 156.25 MHz reference divided to the update rate)."""
    rng = random.Random(seed)
    rate = channel.units.rate
    for number in range(updates):
        truth = OFFSET + drift * number / rate
        channel.update(UPDATE_TRACK, round(channel.units.fw(truth + rng.gauss(0.0, sigma))))
        yield number, truth


# Channels, drift and R of the fast cases; None matches R to the FW noise of 10^-12
FAST_CASES = {"plan": (8, 1e-9, None)}
FAST_CASES.update({"%d channels, %s drift, R %s" % (channels, size, "2^32 - 1" if R else "matched"):
                   (channels, drift, R)
                   for channels in (4, 8, 10)
                   for size, drift in (("smallest", SMALLEST_DRIFT), ("largest", LARGEST_DRIFT))
                   for R in (None, arith.MAX32)})


def fast_case(setting, updates=FAST_UPDATES):
    """Violations of the fast case, compared in every 64th update, with the
    settled term on P11 and P12 from the 4,096th update to the second step."""
    channels, drift, R = FAST_CASES[setting]
    units = EstimatorUnits(RELEASE_1V4, channels)
    channel = Channel(RELEASE_1V4, channels, R=R or units.r_word(1e-12),
                      Q1=units.q1_word(1e-26), Q2=units.q2_word(1e-30))
    channel.bound = FAST_BOUND
    channel.update(UPDATE_BUILDOUT)
    found = []
    for number, _ in fast_reference(channel, updates, drift):
        if number % 64 == 0:
            found += violations(channel, "update %d" % number)
            if FAST_SETTLED[0] <= number < FAST_SETTLED[1]:
                found += settled_covariance_violations(channel, "update %d" % number,
                                                       ("P11", "P12"))
    return found, channel


@pytest.mark.parametrize("setting", list(FAST_CASES))
def test_fast_reference_follows_float_reference_1v4(setting):
    found, channel = fast_case(setting)
    assert not found, found[:5]
    if setting == "plan":
        # d is learned step by step
        assert 0.9 < channel.drift() / 1e-9 < 1.1


# ----------------------------------------------------------------------------
# Bench holdover run and long case on 1.4
# ----------------------------------------------------------------------------

_bench = {}


def bench_sequences():
    if not _bench:
        scenario = gen_cases.run_holdover(RELEASE_1V4).scenario
        _bench["holdover"] = test_estimator.engine_sequences(scenario, RELEASE_1V4)
    return _bench["holdover"]


def replay(sequence, estimator=None):
    channel = Channel(RELEASE_1V4, 8)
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


def test_replay_matches_engine_1v4():
    names = test_estimator.QUANTITIES + ("fine", "step") + tuple(
        fine for fine, _ in FINE_WORDS.values())
    for sequence in bench_sequences():
        for (_, channel), (_, _, _, engine) in zip(replay(sequence), sequence):
            for name in names:
                assert getattr(channel.fixed, name) == getattr(engine, name), name


def test_bench_holdover_follows_float_reference_1v4():
    for sequence in bench_sequences():
        found = sequence_violations(sequence)
        assert not found, found[:5]


@pytest.mark.parametrize("averager_word", [None, gen_cases.OFFSET_FW + 12345678],
                         ids=["estimator", "averager"])
def test_long_case_follows_float_reference_1v4(averager_word):
    found = sequence_violations(test_estimator.long_case(averager_word))
    assert not found, found[:5]


# ----------------------------------------------------------------------------
# Bad arithmetic and the prediction run
# ----------------------------------------------------------------------------

def load_bad_estimator():
    path = os.path.join(ROOT, "tests", "cases", "estimator_1v4_short_p22_fine.py")
    spec = importlib.util.spec_from_file_location("estimator_1v4_short_p22_fine", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.ESTIMATOR


def test_bound_check_fails_on_bad_arithmetic_1v4():
    """The settled bound on d must report release 1.4 with a P22 fine word of 24
    bits (tests/cases/estimator_1v4_short_p22_fine.py) on the S2 case."""
    units = EstimatorUnits(RELEASE_1V4, 8)
    channel = Channel(RELEASE_1V4, 8, R=units.r_word(NOISY_SIGMA), Q1=0, Q2=0)
    channel.estimator = load_bad_estimator()
    channel.update(UPDATE_BUILDOUT)
    found = []
    for number, _ in edges_of(channel, 1.0, NOISY_EDGES, SMALLEST_DRIFT, NOISY_SIGMA, seed=3):
        found += violations(channel, "edge %d" % number, ("d",))
        found += settled_violations(channel, number)
        if found:
            break
    assert found and found[0].startswith("edge 1225:"), found


def test_frequency_advance_matches_updates_1v4():
    gains = ChannelGains(**default_gains(0, Q1=12345, Q2=67890))
    estimator = arith.ESTIMATORS[RELEASE_1V4]
    one = arith.initial_state(RELEASE_1V4)
    for kind, word in [(UPDATE_BUILDOUT, None), (UPDATE_TRACK, 1 << 30), (UPDATE_TRACK, 1 << 30)]:
        fixed_update(estimator, one, gains, kind, word)
    one.d = -987654321
    run = arith.ChannelState(**vars(one))
    for _ in range(40000):
        fixed_update(estimator, one, gains, arith.UPDATE_PREDICT)
    arith.frequency_advance_1v4(run, gains, 40000)
    for name in ("f", "fine", "d", "fine_d", "step", "P11", "P12", "P22", "fine11", "fine12",
                 "fine22"):
        assert getattr(run, name) == getattr(one, name), name


def test_block_holds_in_long_holdovers_1v4():
    channel = Channel(RELEASE_1V4, 8, Q1=arith.MAX32, Q2=arith.MAX32)
    level = round(channel.units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    for _ in range(300):
        channel.update(UPDATE_TRACK, level)
    channel.update(UPDATE_HOLD)
    held = None
    for step in range(200):
        before = (channel.fixed.P11, channel.fixed.P12, channel.fixed.P22)
        channel.advance(arith.STEP_UPDATES)
        if (channel.fixed.P11, channel.fixed.P12, channel.fixed.P22) == before:
            held = step
            break
    # the 180th step after the lock
    assert held == 179
    state = channel.fixed
    assert state.P11 >= 0 and state.P22 >= 0 and state.P12 ** 2 <= state.P11 * state.P22 * 4
    channel.update(UPDATE_BUILDOUT)
    channel.update(UPDATE_TRACK, level)
    assert abs(channel.frequency() - OFFSET) < 1e-10


def test_largest_drift_fits_d_1v4():
    units = EstimatorUnits(RELEASE_1V4, 8)
    assert units.d_word(LARGEST_DRIFT) <= arith.MAX48


# ----------------------------------------------------------------------------
# Slot table of release 1.4
# ----------------------------------------------------------------------------

SLOT_TABLE_1V4 = os.path.join(ROOT, "model", "slot_table_1v4.csv")


def test_slot_table_1v4_passes_with_its_figures():
    result = subprocess.run([sys.executable, "-m", "model.check_slots", SLOT_TABLE_1V4],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "products: 48 (mult0 27, mult1 21)" in result.stdout
    assert "u_estimator   13 reads  13 writes" in result.stdout
    assert "longest dependent chain: 67 cycles, 9 steps of 8" in result.stdout


def test_slot_table_1v4_sums_fit_two_accumulators():
    assert not test_review_1v2.crowded_cycles(test_review_1v2.slot_rows(SLOT_TABLE_1V4))


def test_slot_table_1v4_writes_match_the_engine():
    rows = test_review_1v2.slot_rows(SLOT_TABLE_1V4)
    writes = {row.cycle for row in rows if row.unit == "u_estimator" and row.kind == "write"}
    assert {cycle for _, cycle in engine.ESTIMATOR_WRITES_1V4} <= writes
    reads = [row.cycle for row in rows if row.unit == "u_estimator" and row.kind == "read"]
    assert sorted(reads) == list(range(engine.ESTIMATOR_READS[RELEASE_1V4]))


# ----------------------------------------------------------------------------
# Bench words against each change of release 1.4
# ----------------------------------------------------------------------------

MOVED_RUNS = ["holdover", "rates", "reset_cfg", "saturation", "slow_drift"]


def load_variants():
    path = os.path.join(ROOT, "tests", "cases", "estimator_1v4_variants.py")
    spec = importlib.util.spec_from_file_location("estimator_1v4_variants", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def moved_words(tmp_path, name):
    """Runs whose expected words differ from release 1.4's with the variant."""
    folder = tmp_path / name
    folder.mkdir()
    with load_variants().variant(name):
        assert gen_cases.generate(MOVED_RUNS, str(folder), quiet=True, release=RELEASE_1V4) == 0
    committed = os.path.join(ROOT, gen_cases.RELEASE_CASES[RELEASE_1V4])
    moved = []
    for run in MOVED_RUNS:
        with open(folder / (run + ".expect.hex")) as fresh:
            with open(os.path.join(committed, run + ".expect.hex")) as expected:
                if fresh.read() != expected.read():
                    moved.append(run)
    return moved


@pytest.mark.parametrize("name", ["a2_word", "coarse_q2", "no_fine_d"])
def test_bench_words_do_not_follow_the_change(tmp_path, name):
    assert moved_words(tmp_path, name) == []


def test_bench_words_follow_the_lower_half_of_k2(tmp_path):
    assert moved_words(tmp_path, "short_k2") == ["slow_drift"]


def noisy_worst(channel):
    """Worst |d - drift| over the last edges of the noisy case."""
    channel.update(UPDATE_BUILDOUT)
    worst = 0.0
    for number, _ in edges_of(channel, 1.0, NOISY_EDGES, SMALLEST_DRIFT, NOISY_SIGMA, seed=3):
        if number >= NOISY_EDGES - NOISY_LAST:
            worst = max(worst, abs(channel.drift() - SMALLEST_DRIFT))
    return worst


def test_noisy_case_needs_the_fine_word_of_d():
    units = EstimatorUnits(RELEASE_1V4, 8)
    with load_variants().variant("no_fine_d"):
        channel = Channel(RELEASE_1V4, 8, R=units.r_word(NOISY_SIGMA), Q1=0, Q2=0)
        channel.estimator = arith.Estimator(arith.estimator_predict_1v4,
                                            arith.estimator_correct_1v4, arith.phase_alarm_1v1,
                                            arith.alarm_limit_1v1,
                                            arith.ESTIMATORS[RELEASE_1V4].keeps, False)
        assert noisy_worst(channel) > 2 * SMALLEST_DRIFT
