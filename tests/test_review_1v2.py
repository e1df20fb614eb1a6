# ============================================================================
# test_review_1v2.py - failing cases of the 1.2 estimator review
# ============================================================================

import collections
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, check_slots  # noqa: E402
from model.arith import (RELEASE_1V2, UPDATE_BUILDOUT, UPDATE_HOLD,  # noqa: E402
                         UPDATE_TRACK, EstimatorUnits)
from test_estimator_1v2 import (OFFSET, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA,  # noqa: E402
                                SMALLEST_DRIFT, Channel, edges_of, violations)

SLOT_TABLE = os.path.join(ROOT, "model", "slot_table.csv")
CROWDED_TABLE = os.path.join(ROOT, "tests", "cases", "slot_table_crowded.csv")

FAULT_DRIFT_FLOOR = ("P22 stops at 9 LSB, so with FW noise of 1e-12 d swings by some 600 "
                     "times the smallest drift, and B(d) of 2^37 LSB (1.5e-8 per second) "
                     "still holds")
FAULT_Q2_UNIT = ("Q2 = 1 is 7.9e-28 per second cubed at eight channels, so the drift noise "
                 "of the 1 Hz case (1e-30) rounds to Q2 = 0")


# ----------------------------------------------------------------------------
# First edge after the first step
# ----------------------------------------------------------------------------

def test_first_edge_after_a_step_converges():
    units = EstimatorUnits(RELEASE_1V2, 8)
    channel = Channel(RELEASE_1V2, 8, R=units.r_word(ONE_HERTZ_SIGMA),
                      Q1=units.q1_word(1e-26), Q2=units.q2_word(1e-30))
    channel.update(UPDATE_BUILDOUT)
    channel.advance(1000)
    for number, truth in edges_of(channel, 1.0, 40, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA):
        if number >= 30:
            assert abs(channel.frequency() - truth) < 2e-11, "f at edge %d" % number
            assert abs(channel.drift() - ONE_HERTZ_DRIFT) < 0.02 * ONE_HERTZ_DRIFT, \
                "d at edge %d" % number


# ----------------------------------------------------------------------------
# Smallest drift with FW noise
# ----------------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason=FAULT_DRIFT_FLOOR)
def test_smallest_drift_resolved_with_fw_noise():
    units = EstimatorUnits(RELEASE_1V2, 8)
    sigma = 1e-12
    edges = 20000
    channel = Channel(RELEASE_1V2, 8, R=units.r_word(sigma), Q1=0, Q2=0)
    channel.update(UPDATE_BUILDOUT)
    worst = 0.0
    for number, _ in edges_of(channel, 1.0, edges, SMALLEST_DRIFT, sigma, seed=3):
        assert not violations(channel, "edge %d" % number, ("d",))
        if number >= edges - 2000:
            worst = max(worst, abs(channel.drift() - SMALLEST_DRIFT))
    reference = channel.real.d * units.d_lsb
    assert abs(reference - SMALLEST_DRIFT) < 0.05 * SMALLEST_DRIFT
    assert worst < 0.5 * SMALLEST_DRIFT, "d off by %.3g per second" % worst


@pytest.mark.xfail(strict=True, reason=FAULT_Q2_UNIT)
def test_q2_holds_the_drift_noise_of_the_one_hertz_case():
    assert EstimatorUnits(RELEASE_1V2, 8).q2_word(1e-30) >= 1


# ----------------------------------------------------------------------------
# Averager word within half a fw16 unit of f
# ----------------------------------------------------------------------------

def locked_channel(**changes):
    channel = Channel(RELEASE_1V2, 8, Q0=0, Q1=0, Q2=0, **changes)
    level = round(channel.units.fw(OFFSET))
    channel.update(UPDATE_BUILDOUT)
    for _ in range(300):
        channel.update(UPDATE_TRACK, level)
    return channel


def test_averager_half_unit_above_f_raises_alarm():
    channel = locked_channel(PLIM=1000)
    word = channel.fixed.f + (1 << 15) - 1
    raised = {}
    for number in range(4000):
        channel.update(UPDATE_HOLD, word)
        for name, state in (("fixed", channel.fixed), ("reference", channel.real)):
            if state.phase_alarm:
                raised.setdefault(name, number)
    assert raised.get("reference", 4000) < 2000
    assert "fixed" in raised, "|p| >>> 16 is %d" % (abs(channel.fixed.p) >> 16)


# ----------------------------------------------------------------------------
# Time-error covariance over a holdover within one step
# ----------------------------------------------------------------------------

def test_time_error_covariance_follows_reference_in_holdover():
    channel = locked_channel()
    found = []
    for number in range(20000):
        channel.update(UPDATE_HOLD)
        found += violations(channel, "HOLD update %d" % number, ("P00", "P01", "P02"))
    assert not found, found[:3]


# ----------------------------------------------------------------------------
# Accumulator use in the slot table
# ----------------------------------------------------------------------------

def accumulations(rows):
    """Sums per cycle: accumulator rows, and products that no sum takes on arrival."""
    busy = collections.defaultdict(list)
    summed = {(row.cycle, name) for row in rows if row.kind == "add" for name in row.operands}
    for row in rows:
        if row.unit in ("acc0", "acc1"):
            busy[row.cycle].append(row.result)
        elif row.kind == "mul" and (row.cycle + 2, row.result) not in summed:
            busy[row.cycle + 2].append(row.result)
    return busy


def crowded_cycles(rows):
    return {cycle: names for cycle, names in accumulations(rows).items() if len(names) > 2}


def slot_rows(path=SLOT_TABLE):
    rows, _, errors = check_slots.parse(path)
    assert not errors
    return rows


def test_slot_table_sums_fit_two_accumulators():
    assert not crowded_cycles(slot_rows())


def test_slot_table_sums_fit_with_time_error_issued_earlier():
    rows = slot_rows(CROWDED_TABLE)
    assert crowded_cycles(rows).keys() == {20}
    moved = {"A_DH": 15, "A_DL": 15, "p_pred": 17}
    for row in rows:
        row.cycle = moved.get(row.result, row.cycle)
    assert not crowded_cycles(rows)

    rows = slot_rows()
    assert {row.result: row.cycle for row in rows if row.result in moved} == moved
    _, latencies, _ = check_slots.parse(SLOT_TABLE)
    errors, _ = check_slots.check(rows, latencies)
    assert not errors


# ----------------------------------------------------------------------------
# Cases found sound
# ----------------------------------------------------------------------------

def one_hertz_channel(**changes):
    units = EstimatorUnits(RELEASE_1V2, 8)
    gains = dict(R=units.r_word(ONE_HERTZ_SIGMA), Q1=units.q1_word(1e-26), Q2=0)
    gains.update(changes)
    channel = Channel(RELEASE_1V2, 8, **gains)
    channel.update(UPDATE_BUILDOUT)
    return channel


@pytest.mark.parametrize("seconds", [2.0, 4.0, 10.0])
def test_slow_edges_learn_drift(seconds):
    channel = one_hertz_channel()
    for number, _ in edges_of(channel, seconds, 40, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA):
        if number >= 10:
            assert abs(channel.drift() - ONE_HERTZ_DRIFT) < 0.01 * ONE_HERTZ_DRIFT


@pytest.mark.parametrize("q2", [0, 1 << 20, arith.MAX32])
def test_return_after_four_hour_holdover(q2):
    channel = one_hertz_channel(Q2=q2)
    for _ in edges_of(channel, 1.0, 150, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA):
        pass
    channel.update(UPDATE_HOLD)
    steps = 4 * 3600 * 4
    for _ in range(steps):
        channel.advance(arith.STEP_UPDATES)
    start = 150 + steps * arith.STEP_UPDATES / channel.units.rate
    channel.update(UPDATE_BUILDOUT)
    for number, truth in edges_of(channel, 1.0, 60, ONE_HERTZ_DRIFT, ONE_HERTZ_SIGMA,
                                  seed=7, start=start):
        assert abs(channel.frequency() - truth) < 3e-11, "f at edge %d" % number
        if number >= 4:
            assert 0.5 < channel.drift() / ONE_HERTZ_DRIFT < 1.5, "d at edge %d" % number
