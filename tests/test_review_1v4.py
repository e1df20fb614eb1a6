# ============================================================================
# test_review_1v4.py - failing cases of the 1.4 estimator review
# ============================================================================

import importlib.util
import os
import random
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, check_slots, engine  # noqa: E402
from model.arith import (RELEASE_1V2, RELEASE_1V4, STEP_UPDATES, UPDATE_BUILDOUT,  # noqa: E402
                         UPDATE_PREDICT, UPDATE_TRACK, EstimatorUnits)
import test_estimator_1v2  # noqa: E402
import test_estimator_1v4  # noqa: E402
from test_estimator_1v2 import (LARGEST_DRIFT, OFFSET, ONE_HERTZ_DRIFT,  # noqa: E402
                                ONE_HERTZ_SIGMA, SMALLEST_DRIFT)
from test_estimator_1v4 import (NOISY_SIGMA, Channel, fast_reference, settled_violations,  # noqa: E402
                                values, violations)

SLOT_TABLES = {"1.2": os.path.join(ROOT, "model", "slot_table.csv"),
               "1.4": os.path.join(ROOT, "model", "slot_table_1v4.csv")}
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
REGISTERS_1V4 = os.path.join(ROOT, "tests", "cases", "release_1v4", "registers.stim.hex")

FAULT_SLOT_A2 = ("the release 1.2 slot table reads A2 from gains word 9 in cycle 3 and issues "
                 "A2*P11H in cycle 8; A is usable from cycle 6, so A x A lands in cycle 8 "
                 "and a saturated A2 is usable from cycle 10 at the earliest")
FAULT_SLOT_WORDS = ("the release 1.2 slot table reads and writes 11 estimator words, where "
                    "release 1.4 holds 13")
FAULT_SLOT_PRODUCTS = ("the release 1.2 slot table issues 37 products, where the equations "
                       "of release 1.4 need 48")
FAULT_P12_FREEZE = ("the K1 products of the P12 row floor to 0 once K1 P12 is below one "
                    "fine LSB, so P12 stops at 5,931 fine LSB from edge 20,448 of the noisy "
                    "case and P11 and P22 leave the reference")
FAULT_INDEFINITE = ("with P12 stopped, every correction still takes K2 P12' from P22, so "
                    "P12^2 passes 4 P11 P22 in edge 113,059 and P22 is 0 from edge 120,640")
FAULT_SMALLEST_R = ("S takes P11 without its fine word, so with R = 1 and an edge in every "
                    "update K1 = P11 and P11 = K1 R stay at one LSB")
FAULT_SMALL_R = ("with an edge in every update P11 stops falling once K1 P11 is below one "
                 "fine11 LSB, near sqrt(R) 2^-12, which R = 2 reaches some 5,800 updates into "
                 "a step")
FAULT_VERSION = ("the register map gives CONFIG version 1 for every release, and the release "
                 "1.4 bench case and the model's bus expect 1")


def load_case(name):
    path = os.path.join(ROOT, "tests", "cases", name + ".py")
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def one_hertz_channel(channels, **changes):
    units = EstimatorUnits(RELEASE_1V4, channels)
    gains = dict(R=units.r_word(ONE_HERTZ_SIGMA), Q1=units.q1_word(1e-26),
                 Q2=units.q2_word(1e-30))
    gains.update(changes)
    channel = Channel(RELEASE_1V4, channels, **gains)
    channel.update(UPDATE_BUILDOUT)
    return channel


def noisy_channel(Q2=0):
    units = EstimatorUnits(RELEASE_1V4, 8)
    channel = Channel(RELEASE_1V4, 8, R=units.r_word(NOISY_SIGMA), Q1=0, Q2=Q2)
    channel.update(UPDATE_BUILDOUT)
    return channel


def edges(channel, count, drift, sigma, seed=1, offset=OFFSET, interval=None):
    """Tracking updates of 1 Hz edges; interval(number, updates) runs the
    prediction-only updates after each edge, channel.advance by default."""
    rng = random.Random(seed)
    units = channel.units
    spacing = units.updates(1.0)
    for number in range(count):
        truth = offset + drift * number * spacing / units.rate
        channel.update(UPDATE_TRACK, round(units.fw(truth + rng.gauss(0.0, sigma))))
        yield number, truth
        (interval or (lambda _, updates: channel.advance(updates)))(number, spacing - 1)


def wide(state):
    return {name: value for name, value in values(state).items()
            if name in ("P11", "P12", "P22")}


# ----------------------------------------------------------------------------
# Slot table
# ----------------------------------------------------------------------------

# Products of the release 1.4 equations of plan sections 5.3, 5.4 and 5.6
PRODUCTS_1V4 = {"time error and A x A": 11, "period and edge": 4, "Q2 / 3": 2,
                "loop filter": 2, "alarm": 1, "reciprocal": 6, "K1, K2H and K2L": 3,
                "f": 2, "d": 4, "P22": 6, "P11 row": 3, "P12 row": 4}


def slot_table(release):
    rows, latencies, errors = check_slots.parse(SLOT_TABLES[release])
    assert not errors
    return rows, latencies


def names(row):
    return [name for token in row.operands for name, _ in check_slots.parts(token)]


def tables(reason):
    """The 1.4 table, and the 1.2 table that the review found standing for it."""
    return [pytest.param("1.2", marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                                        reason=reason)),
            "1.4"]


@pytest.mark.parametrize("release", tables(FAULT_SLOT_A2))
def test_slot_table_forms_a2_from_a(release):
    rows, latencies = slot_table(release)
    assert not [row for row in rows if row.unit == "u_gains" and row.result == "A2"], \
        "A2 read from its gains word"
    squares = [row for row in rows if row.kind == "mul" and set(names(row)) == {"A"}]
    assert squares, "no A x A product"
    source = next(row for row in rows if row.result == "A2")
    ready = source.cycle + latencies[source.kind]
    assert all(row.cycle >= ready for row in rows if "A2" in names(row))


@pytest.mark.parametrize("release", tables(FAULT_SLOT_WORDS))
def test_slot_table_moves_every_1v4_estimator_word(release):
    rows, _ = slot_table(release)
    words = engine.ESTIMATOR_READS[RELEASE_1V4]
    for kind in ("read", "write"):
        assert sum(row.unit == "u_estimator" and row.kind == kind for row in rows) == words


@pytest.mark.parametrize("release", tables(FAULT_SLOT_PRODUCTS))
def test_slot_table_issues_every_1v4_product(release):
    rows, _ = slot_table(release)
    assert sum(row.kind == "mul" for row in rows) >= sum(PRODUCTS_1V4.values())


# ----------------------------------------------------------------------------
# Covariance in long tracking without process noise
# ----------------------------------------------------------------------------

@pytest.mark.xfail(strict=True, raises=AssertionError, reason=FAULT_P12_FREEZE)
def test_noisy_case_covariance_keeps_falling():
    channel = noisy_channel()
    for number, _ in edges(channel, 40000, SMALLEST_DRIFT, NOISY_SIGMA, seed=3):
        if number == 30000:
            earlier = wide(channel.fixed)["P12"], channel.real.P12
    assert wide(channel.fixed)["P12"] < earlier[0], "P12 %.4g from edge 30,000 on, reference " \
        "%.4g to %.4g" % (earlier[0], earlier[1], channel.real.P12)
    for name, value in wide(channel.fixed).items():
        reference = getattr(channel.real, name)
        assert 0.5 < value / reference < 2, "%s %.4g against %.4g" % (name, value, reference)


@pytest.mark.parametrize("Q2", [
    pytest.param(0, marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                            reason=FAULT_INDEFINITE)),
    1, 5])
def test_noisy_case_block_stays_positive_semidefinite(Q2):
    """The noisy case to 121,000 edges; Q2 = 5 is a drift noise of 10^-30 per
    second cubed at eight channels."""
    channel = noisy_channel(Q2)
    for number, _ in edges(channel, 121000, SMALLEST_DRIFT, NOISY_SIGMA, seed=3):
        block = wide(channel.fixed)
        assert block["P22"] > 0, "P22 is 0 at edge %d" % number
        assert block["P12"] ** 2 <= 4 * block["P11"] * block["P22"], "edge %d" % number
    for name, value in wide(channel.fixed).items():
        reference = getattr(channel.real, name)
        assert abs(value / reference - 1) < 0.01, "%s %.4g against %.4g" % (name, value, reference)


# ----------------------------------------------------------------------------
# Bound between the edges of a slow reference
# ----------------------------------------------------------------------------

TIME_ERROR_WORDS = ("p", "P00", "P01", "P02")


def time_error_between_edges(channels):
    """The 1 Hz case to its 30th edge, then 2^15 prediction-only updates in full."""
    channel = one_hertz_channel(channels)
    for number, _ in edges(channel, 30, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA):
        if number == 29:
            break
    found = []
    for update in range(1, STEP_UPDATES + 1):
        channel.update(UPDATE_PREDICT)
        found += violations(channel, "update %d" % update, TIME_ERROR_WORDS)
    return found


@pytest.mark.parametrize("channels", [4, 8, 10])
def test_time_error_terms_between_one_hertz_edges(channels):
    found = time_error_between_edges(channels)
    assert not found, found[:3]


def test_time_error_check_fails_without_a_product(monkeypatch):
    monkeypatch.setattr(arith, "time_error_predict_1v4",
                        load_case("estimator_1v4_p01_without_p11_low").time_error_predict)
    found = time_error_between_edges(8)
    assert found and all(" P01 " in line for line in found), found[:3]


def compare_each_step(channel, found):
    def interval(number, updates):
        done = 0
        while done < updates:
            run = min(updates - done, STEP_UPDATES)
            channel.advance(run)
            done += run
            found.extend(violations(channel, "edge %d + %d" % (number, done),
                                    ("f", "d", "P11", "P12", "P22")))
    return interval


def covariance_between_edges(case):
    if case == "noisy":
        channel, drift, sigma, seed = noisy_channel(), SMALLEST_DRIFT, NOISY_SIGMA, 3
    else:
        channel, drift, sigma, seed = one_hertz_channel(4), ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA, 1
    found = []
    for _ in edges(channel, 5, drift, sigma, seed, interval=compare_each_step(channel, found)):
        pass
    return found


@pytest.mark.parametrize("case", ["1 Hz, 4 channels", "noisy"])
def test_covariance_between_one_hertz_edges(case):
    found = covariance_between_edges(case)
    assert not found, found[:3]


def test_covariance_check_fails_on_step_with_single_p22(monkeypatch):
    monkeypatch.setattr(arith, "covariance_step_1v4",
                        load_case("estimator_1v4_step_single_p22").covariance_step)
    found = covariance_between_edges("1 Hz, 4 channels")
    assert found and found[0].startswith("edge 0 + "), found[:3]


# ----------------------------------------------------------------------------
# Fast reference away from the plan's setting
# ----------------------------------------------------------------------------

FAST_SETTINGS = {
    "10 channels": (10, 1e-9, 1e-12, None),
    "largest drift": (8, LARGEST_DRIFT, 1e-11, None),
    "R of 2^32 - 1": (8, 1e-9, 1e-12, arith.MAX32),
}


@pytest.mark.parametrize("setting", sorted(FAST_SETTINGS))
def test_fast_reference_beyond_plan_setting(setting):
    """The review's fast settings, compared in every 64th update to just past the
    second step, against the bound of the fast cases."""
    channels, drift, sigma, R = FAST_SETTINGS[setting]
    units = EstimatorUnits(RELEASE_1V4, channels)
    channel = Channel(RELEASE_1V4, channels, R=R or units.r_word(sigma),
                      Q1=units.q1_word(1e-26), Q2=units.q2_word(1e-30))
    channel.bound = test_estimator_1v4.FAST_BOUND
    channel.update(UPDATE_BUILDOUT)
    found = []
    for number, _ in fast_reference(channel, STEP_UPDATES + 256, drift, sigma):
        if number % 64 == 0:
            found += violations(channel, "update %d" % number)
    assert not found, found[:3]


# ----------------------------------------------------------------------------
# Smallest R
# ----------------------------------------------------------------------------

# P11 against the reference at the end of a step with an edge in every update
SMALLEST_R_UPDATES = STEP_UPDATES + 64


@pytest.mark.parametrize("R", [
    pytest.param(1, marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                            reason=FAULT_SMALLEST_R)),
    pytest.param(2, marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                            reason=FAULT_SMALL_R)),
    64])
def test_fast_reference_with_smallest_r_averages(R):
    channel = Channel(RELEASE_1V4, 8, R=R, Q1=0, Q2=0)
    channel.update(UPDATE_BUILDOUT)
    for _ in fast_reference(channel, SMALLEST_R_UPDATES, 0.0, 2.0 ** -48):
        pass
    fixed, reference = values(channel.fixed)["P11"], channel.real.P11
    assert fixed < 2 * reference, "P11 %.4g against %.4g" % (fixed, reference)


# ----------------------------------------------------------------------------
# Release in CONFIG
# ----------------------------------------------------------------------------

def register_row(address):
    lines = open(INTERFACE).read().splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(address))
    row = [lines[start]]
    for line in lines[start + 1:]:
        if not line.startswith(" "):
            break
        row.append(line)
    return " ".join(" ".join(row).split())


def test_register_map_gives_release_1v4_version():
    row = register_row("0x0004")
    assert "version" in row, row
    versions = dict(re.findall(r"^(1\.\d)\s+(\d+)\s*$", open(INTERFACE).read(), re.M))
    assert versions.get("1.4") == "2", versions
    assert all(versions.get(release) == "1" for release in ("1.0", "1.1", "1.2", "1.3")), versions


def test_release_1v4_bench_reads_version_2():
    words = open(REGISTERS_1V4).read().splitlines()
    at = next(index for index, line in enumerate(words) if line.startswith("// read 0x0004"))
    rdata = int(words[at + 3], 16) & 0xFFFFFFFF
    assert (rdata >> 8) & 0xFF == 2, "CONFIG reads 0x%x" % rdata


# ----------------------------------------------------------------------------
# Text and figures
# ----------------------------------------------------------------------------

# The shortfall of the Q2 / 3 term at Q2 = 2^32 - 1, 0.021 P11 LSB
THIRD_SHORTFALL = 350891
THIRD_SAMPLES = (1, 3, (1 << 24) - 1, 1 << 24, 1 << 31, arith.MAX32 - 1, arith.MAX32)


def third_shortfalls(third):
    return {Q2: Q2 * 2 ** 12 / 3 - third(Q2) for Q2 in THIRD_SAMPLES}


def test_q2_third_short_by_at_most_0_021_p11_lsb():
    shortfalls = third_shortfalls(arith.third_of_1v4)
    assert all(0 <= short <= THIRD_SHORTFALL for short in shortfalls.values()), shortfalls
    assert round(shortfalls[arith.MAX32]) == THIRD_SHORTFALL
    assert THIRD_SHORTFALL / 2 ** arith.FINE11_BITS < 0.021


def test_q2_third_check_fails_without_low_half():
    shortfalls = third_shortfalls(load_case("estimator_1v4_third_without_low_half").third_of)
    assert max(shortfalls.values()) > THIRD_SHORTFALL


def holdover_step_of_hold(release):
    module = test_estimator_1v4 if release == RELEASE_1V4 else test_estimator_1v2
    channel = module.Channel(release, 8, Q1=arith.MAX32, Q2=arith.MAX32)
    level = round(channel.units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    for _ in range(300):
        channel.update(UPDATE_TRACK, level)
    channel.update(arith.UPDATE_HOLD)
    for step in range(1, 201):
        before = (channel.fixed.P11, channel.fixed.P12, channel.fixed.P22)
        channel.advance(STEP_UPDATES)
        if (channel.fixed.P11, channel.fixed.P12, channel.fixed.P22) == before:
            return step
    return None


def test_block_hold_steps_as_the_plan_counts_them():
    assert (holdover_step_of_hold(RELEASE_1V4), holdover_step_of_hold(RELEASE_1V2)) == (180, 45)


def test_hold_step_count_fails_on_step_without_q2(monkeypatch):
    monkeypatch.setattr(arith, "covariance_step_1v4",
                        load_case("estimator_1v4_step_without_q2").covariance_step)
    assert holdover_step_of_hold(RELEASE_1V4) != 180


# ----------------------------------------------------------------------------
# Bad arithmetic that no bound case reports
# ----------------------------------------------------------------------------

PLAN_CASES = [
    ("1 Hz, %d channels" % channels,
     lambda channels=channels:
     test_estimator_1v4.test_one_hertz_reference_converges_and_holds_over_1v4(channels))
    for channels in (4, 8, 10)
] + [
    ("1 Hz, largest Q2", test_estimator_1v4.test_one_hertz_reference_at_largest_q2_1v4),
    ("smallest drift", lambda: test_estimator_1v4.test_drift_resolved_and_held_1v4("smallest")),
    ("largest drift", lambda: test_estimator_1v4.test_drift_resolved_and_held_1v4("largest")),
    ("noisy", lambda: test_estimator_1v4.test_smallest_drift_resolved_with_fw_noise(RELEASE_1V4)),
    ("Q = 0", test_estimator_1v4.test_bound_holds_without_process_noise_1v4),
    ("long case", lambda: test_estimator_1v4.test_long_case_follows_float_reference_1v4(None)),
] + [
    ("fast, " + setting,
     lambda setting=setting: test_estimator_1v4.test_fast_reference_follows_float_reference_1v4(
         setting))
    for setting in test_estimator_1v4.FAST_CASES
]

# Bad arithmetic, the function that it replaces and the first plan case that reports it
BAD_ARITHMETIC = {
    "estimator_1v4_step_without_q2_cross_terms": ("covariance_step_1v4", "covariance_step",
                                                  "1 Hz, largest Q2"),
    "estimator_1v4_n1_without_fine11": ("kalman_gains_1v4", "kalman_gains", "fast, plan"),
}


def install(name, monkeypatch):
    target, source, _ = BAD_ARITHMETIC[name]
    monkeypatch.setattr(arith, target, getattr(load_case(name), source))


def first_reporting_case():
    for name, case in PLAN_CASES:
        try:
            case()
        except AssertionError:
            return name
    return None


@pytest.mark.parametrize("bad", sorted(BAD_ARITHMETIC))
def test_plan_cases_report_bad_arithmetic(bad, monkeypatch):
    install(bad, monkeypatch)
    assert first_reporting_case() == BAD_ARITHMETIC[bad][2]


# ----------------------------------------------------------------------------
# Cases found sound
# ----------------------------------------------------------------------------

def mirrored_noisy_case(estimator=None):
    """The noisy case at -4.6 ppm and minus the smallest drift."""
    channel = Channel(RELEASE_1V4, 8, R=EstimatorUnits(RELEASE_1V4, 8).r_word(NOISY_SIGMA),
                      Q1=0, Q2=0)
    if estimator:
        channel.estimator = estimator
    channel.update(UPDATE_BUILDOUT)
    found = []
    for number, _ in edges(channel, 20000, -SMALLEST_DRIFT, NOISY_SIGMA, seed=3,
                           offset=-OFFSET):
        found += violations(channel, "edge %d" % number, ("d",))
        found += settled_violations(channel, number)
        if found:
            break
    return found, channel


def test_negative_offset_and_drift_hold_the_bound():
    found, channel = mirrored_noisy_case()
    assert not found, found[:3]
    assert abs(channel.drift() + SMALLEST_DRIFT) < 0.05 * SMALLEST_DRIFT


def test_negative_case_fails_on_signed_fine_d():
    found, _ = mirrored_noisy_case(load_case("estimator_1v4_signed_fine_d").ESTIMATOR)
    assert found


def drift_step_errors(before=300, after=100):
    """1 Hz edges at the largest Q2 whose drift steps from 0 to 10^-8 per second;
    largest errors of f and of d / drift from the 5th edge after the step."""
    units = EstimatorUnits(RELEASE_1V4, 8)
    channel = one_hertz_channel(8, Q2=arith.MAX32)
    rng = random.Random(1)
    spacing = units.updates(1.0)
    worst_f = worst_d = 0.0
    for number in range(before + after):
        seconds = (number - before) * spacing / units.rate
        truth = OFFSET + LARGEST_DRIFT * max(seconds, 0.0)
        channel.update(UPDATE_TRACK, round(units.fw(truth + rng.gauss(0.0, ONE_HERTZ_SIGMA))))
        if number >= before + 5:
            worst_f = max(worst_f, abs(channel.frequency() - truth))
            worst_d = max(worst_d, abs(channel.drift() / LARGEST_DRIFT - 1))
        channel.advance(spacing - 1)
    return worst_f, worst_d


def drift_step_followed():
    worst_f, worst_d = drift_step_errors()
    return worst_f < 5e-11 and worst_d < 0.02


def test_largest_q2_follows_a_drift_step():
    assert arith.MAX32 / EstimatorUnits(RELEASE_1V4, 8).q2_word(1.0) < 1e-21
    assert drift_step_followed()


def test_drift_step_fails_on_step_without_q2(monkeypatch):
    monkeypatch.setattr(arith, "covariance_step_1v4",
                        load_case("estimator_1v4_step_without_q2").covariance_step)
    assert not drift_step_followed()
