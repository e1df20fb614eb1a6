# ============================================================================
# test_prediction_1v5.py - release 1.5 period prediction and averager
# ============================================================================

import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, bus  # noqa: E402
from model.arith import RELEASE_1V4, RELEASE_1V5, UPDATE_HOLD, UPDATE_TRACK  # noqa: E402
from model.builder import SYS_PERIOD_NS, Run, chan_cfg, default_gains  # noqa: E402
from model.engine import Engine  # noqa: E402

FAULT_SIGN = ("release 1.4 predicts PN (1 + FW x 2^-48), so a positive word lengthens the "
              "period and the word settles at -y / (1 + y) x 2^48")
FAULT_AVERAGER = ("release 1.4 closes an interval once its count reaches 2^AVG_LOG, so after "
                  "AVG_LOG is lowered one sample holds the sum of some 90 words")


def releases(reason):
    return [pytest.param(RELEASE_1V4, marks=pytest.mark.xfail(strict=True, reason=reason)),
            pytest.param(RELEASE_1V5)]


PREDICTION = {RELEASE_1V4: arith.corrected_period, RELEASE_1V5: arith.corrected_period_1v5}

# Pc = PN / (1 + x') with x' within SERIES_BOUND of x = fw16 / 2^32 above it,
# and the floors of the four products within FLOOR_BOUND fine units
SERIES_BOUND = 1.07 / 2.0 ** 32
FLOOR_BOUND = 2.0


# ----------------------------------------------------------------------------
# Prediction over the range of fw16
# ----------------------------------------------------------------------------

def predicted_periods(PN, fw16):
    """corrected_period_1v5 for every fw16 of an array."""
    PH, PL = PN >> 23 & 0xFFFFFF, PN & 0x7FFFFF
    first = PN - ((PH * fw16) >> 9) - ((PL * fw16) >> 32)
    square = (fw16 * fw16) >> 32
    return first + (((first >> 23) * square) >> 9) + (((first & 0x7FFFFF) * square) >> 32)


def period_errors(PN, fw16, periods):
    """Largest and least Pc - PN / (1 + x) in fine units, beside the series bound."""
    x = fw16.astype(np.longdouble) / np.longdouble(2) ** 32
    exact = np.longdouble(PN) / (1 + x)
    difference = periods.astype(np.longdouble) - exact
    allowance = exact * np.longdouble(SERIES_BOUND) * (1 + x)
    return difference, allowance


@pytest.mark.parametrize("PN", [1310720, 1 << 23, 93 << 20, (1 << 46) - 12345])
def test_prediction_follows_the_series_over_fw16(PN):
    fw16 = np.arange(-(1 << 23), 1 << 23, dtype=np.int64)
    periods = predicted_periods(PN, fw16)
    for value in (-(1 << 23), -1, 0, 1, 5000000, (1 << 23) - 1):
        assert periods[value + (1 << 23)] == arith.corrected_period_1v5(PN, value << 16)
    difference, allowance = period_errors(PN, fw16, periods)
    assert np.all(difference < FLOOR_BOUND + 1e-3)
    assert np.all(difference > -FLOOR_BOUND - allowance)


def test_series_bound_is_the_stated_one():
    fw16 = np.arange(-(1 << 23), 1 << 23, dtype=np.int64)
    x = fw16.astype(np.longdouble) / np.longdouble(2) ** 32
    square = ((fw16 * fw16) >> 32).astype(np.longdouble) / np.longdouble(2) ** 32
    relative = (1 - x) * (1 + square) * (1 + x) - 1
    offset = (1 + x) / (1 + relative) - 1 - x
    assert 1.06 / 2.0 ** 32 < offset.max() < SERIES_BOUND
    assert offset.min() >= 0


@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_prediction_shortens_the_period_of_a_fast_reference(release):
    PN = 1310720
    fw16 = round(20e-6 * 2 ** 32)
    exact = PN / (1 + fw16 / 2 ** 32)
    found = PREDICTION[release](PN, fw16 << 16)
    assert abs(found - exact) <= FLOOR_BOUND + PN * SERIES_BOUND


# ----------------------------------------------------------------------------
# Loop with a fast reference
# ----------------------------------------------------------------------------

def fast_reference_run(channels, ppm, frames, tolerance=400, hold=0):
    """Channel 0 on input 0, a reference ppm fast, then hold frames of holdover."""
    run = Run("fast_reference", "Channel 0 tracks input 0, a reference ppm fast.",
              channels=channels)
    PN = 20 * run.frame * 64
    period_ns = PN / 64 * SYS_PERIOD_NS / (1 + ppm * 1e-6)
    gains = default_gains(PN, KP=8388607, KI=81919, FWLIM=arith.MAX48, ILIM=arith.MAX48,
                          R=64)
    run.configure({0: gains}, {0: (PN, tolerance, 2, 30)})
    run.write(bus.ADDR_REF_RATIO, 1)
    enable = run.set_inputs(0x0001)
    run.reference(0, enable.cycle + 64, period_ns)
    enable = run.set_channel(0, chan_cfg(primary=0, estimator=1))
    end = run.frame_of(enable.cycle) + frames
    if hold:
        run.set_channel(0, chan_cfg(primary=0, estimator=1, forced=1), frame=end)
    run.end(end + hold)
    return run, PN


def fast_reference_words(release, channels, ppm, frames, tolerance=400):
    """FW of every tracking update of channel 0 on input 0, ppm fast."""
    run, PN = fast_reference_run(channels, ppm, frames, tolerance)
    updates = Engine(run.scenario, release).run().updates
    words = [arith.signed(update.word, 48) for update in updates if update.kind == UPDATE_TRACK]
    return PN, words


@pytest.mark.parametrize("channels", [8, 4])
@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_word_moves_towards_a_fast_reference(release, channels):
    _, words = fast_reference_words(release, channels, 20.0, 600)
    target = 20e-6 * 2 ** 48
    assert len(words) >= 25
    assert 0 < words[-1] < target
    assert words[-1] > words[-5]


def settled_error(release, ppm):
    PN, words = fast_reference_words(release, 8, ppm, 60000, tolerance=4000)
    tail = words[-1000:]
    y = ppm * 1e-6
    error = sum(tail) / len(tail) / 2 ** 48 - y
    # the prediction moves in whole fine units, so the word dithers about the
    # offset where it steps past the measured period
    return error, SERIES_BOUND + 3 * (1 + y) ** 2 / PN


@pytest.mark.parametrize("ppm", [20.0, 1900.0, -1900.0])
@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_word_settles_at_the_reference_offset(release, ppm):
    error, bound = settled_error(release, ppm)
    assert abs(error) < bound


@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_holdover_word_keeps_the_reference_offset(release):
    run, _ = fast_reference_run(8, 20.0, 6000, hold=10)
    updates = Engine(run.scenario, release).run().updates
    last = max(index for index, update in enumerate(updates) if update.kind == UPDATE_TRACK)
    tracked = [arith.signed(update.word, 48) for update in updates[:last + 1]
               if update.kind == UPDATE_TRACK][-50:]
    held = [arith.signed(update.word, 48) for update in updates[last:]
            if update.kind == UPDATE_HOLD]
    assert len(held) >= 8
    assert min(tracked) <= held[0] <= max(tracked)
    assert abs(held[-1] / 2 ** 48 - 20e-6) < 2e-6


# ----------------------------------------------------------------------------
# Averager with AVG_LOG lowered on a running channel
# ----------------------------------------------------------------------------

def lowered_average_run():
    run = Run("lowered_average", "Channel 0 averages from AVG_LOG 0, then 7, then 1.")
    frame_ns = run.frame * SYS_PERIOD_NS
    period_ns = 0.93 * frame_ns
    PN = int(round(period_ns * (1 + 30e-6) / SYS_PERIOD_NS * 64))
    run.configure({0: default_gains(PN)}, {0: (PN, 1 + PN // 5000, 1, 3)})
    run.write(bus.ADDR_REF_RATIO, 1)
    enable = run.set_inputs(0x0001)
    run.reference(0, enable.cycle + 64, period_ns)
    enable = run.set_channel(0, chan_cfg(primary=0))
    start = run.frame_of(enable.cycle)
    written = []
    for frame, value in ((start + 300, 7), (start + 390, 1)):
        written.append(run.gains_write(bus.GAINS_AVG_LOG, value, at=run.at(frame, 400)).cycle)
    hold = start + 690
    run.set_channel(0, chan_cfg(primary=0, forced=1), frame=hold)
    run.end(hold + 4)
    return run, written[0]


class SampleWatch:
    """Words of each averaging interval of channel 0 and the sample it wrote."""

    def __init__(self, release):
        self.release = release
        self.words = []
        self.samples = []
        self.add = arith.averager_add

    def __call__(self, state, gains, release=arith.RELEASE_1V0):
        pointer = state.history_pointer
        self.words.append(state.FW)
        self.add(state, gains, release)
        if state.history_pointer != pointer:
            self.samples.append((state.history[pointer], list(self.words)))
            self.words = []
        elif state.avg_count == 0:
            self.words = []


@pytest.mark.parametrize("release", releases(FAULT_AVERAGER))
def test_every_sample_averages_its_interval(release, monkeypatch):
    run, changed = lowered_average_run()
    watch = SampleWatch(release)
    monkeypatch.setattr(arith, "averager_add", watch)
    updates = Engine(run.scenario, release).run().updates
    assert len(watch.samples) > 400
    for sample, words in watch.samples:
        assert sample == sum(words) // len(words), (sample, len(words))

    sent = [arith.signed(update.word, 48) for update in updates
            if update.kind == UPDATE_TRACK and update.cycle > changed]
    held = [arith.signed(update.word, 48) for update in updates if update.kind == UPDATE_HOLD]
    assert len(sent) > 300 and held
    assert min(sent) <= held[0] <= max(sent)


def test_interval_past_the_count_restarts_without_a_sample():
    state = arith.initial_state(RELEASE_1V5)
    gains = arith.ChannelGains(AVG_LOG=7)
    for word in range(1, 91):
        state.FW = word
        arith.averager_add(state, gains, RELEASE_1V5)
    assert state.avg_count == 90 and state.history_pointer == 0
    gains.AVG_LOG = 1
    state.FW = 1000
    arith.averager_add(state, gains, RELEASE_1V5)
    assert (state.AVG_ACC, state.avg_count, state.history_pointer) == (0, 0, 0)
    for word in (10, 13):
        state.FW = word
        arith.averager_add(state, gains, RELEASE_1V5)
    assert state.history[0] == 11 and state.history_pointer == 1 and state.HSUM == 11


# ----------------------------------------------------------------------------
# Slot table
# ----------------------------------------------------------------------------

SLOT_TABLE_1V5 = os.path.join(ROOT, "model", "slot_table_1v5.csv")


def check_slots(path):
    return subprocess.run([sys.executable, "-m", "model.check_slots", path], cwd=ROOT,
                          capture_output=True, text=True)


def test_slot_table_1v5_passes_with_its_figures():
    result = check_slots(SLOT_TABLE_1V5)
    assert result.returncode == 0, result.stdout
    assert "products: 51 (mult0 28, mult1 23)" in result.stdout
    assert "longest dependent chain: 67 cycles" in result.stdout


def test_slot_table_1v5_fails_with_the_period_taken_early(tmp_path):
    with open(SLOT_TABLE_1V5) as handle:
        text = handle.read()
    row = "22,acc0,add,Pc,PcA C_HX2 C_LX2"
    assert row in text
    path = tmp_path / "slot_table_early_period.csv"
    path.write_text(text.replace(row, "21,acc0,add,Pc,PcA C_HX2 C_LX2"))
    result = check_slots(str(path))
    assert result.returncode == 1
    assert "product C_HX2 is neither summed on arrival" in result.stdout
