# ============================================================================
# test_prediction_1v5.py - release 1.5 period prediction and averager
# ============================================================================

import importlib.util
import os
import subprocess
import sys
from fractions import Fraction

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


# The prediction is the period PN / (1 + x') of an offset x' that lies between
# x + PREDICTION_LOW and x + PREDICTION_HIGH, with x = fw16 / 2^32.
PREDICTION_LOW = -0.004 / 2.0 ** 32
PREDICTION_HIGH = 0.07 / 2.0 ** 32

# FW's 16 bits below fw16, which the prediction never sees
WORD_STEP = 1.0 / 2.0 ** 32


def period(release, PN, FW):
    if release == RELEASE_1V5:
        word, fine = arith.corrected_period_1v5(PN, FW)
        return word + fine / 2.0 ** 32
    return arith.corrected_period(PN, FW)


# ----------------------------------------------------------------------------
# Prediction over the range of fw16
# ----------------------------------------------------------------------------

def predicted_periods(PN, fw16):
    """corrected_period_1v5 for every fw16 of an array, as (word, fine)."""
    square = (fw16 * fw16) >> 24
    bend = square - ((square * fw16) >> 32)
    PH, PL = PN >> 23 & 0xFFFFFF, PN & 0x7FFFFF
    first_high, first_low = PH * fw16, PL * fw16
    bend_high, bend_low = PH * bend, PL * bend
    word = PN + (bend_high >> 17) + (bend_low >> 40) - (first_high >> 9) - (first_low >> 32)
    fine = (((bend_high & 0x1FFFF) << 15) + ((bend_low >> 8) & arith.MASK32)
            - ((first_high & 0x1FF) << 23) - (first_low & arith.MASK32))
    return word + (fine >> 32), fine & arith.MASK32


def prediction_offsets(PN, fw16=None, prediction=None):
    """x' - x in 2^-32 units for each fw16 (every value by default), where
    PN / (1 + x') is Pc. A function given as prediction stands in for
    predicted_periods and is not compared with the model."""
    if fw16 is None:
        fw16 = np.arange(-(1 << 23), 1 << 23, dtype=np.int64)
    if prediction is None:
        word, fine = predicted_periods(PN, fw16)
        for value in (-(1 << 23), -1, 0, 1, 5000000, 8375029, 8384515, (1 << 23) - 1):
            for index in np.flatnonzero(fw16 == value):
                assert (word[index], fine[index]) == arith.corrected_period_1v5(PN, value << 16)
    else:
        word, fine = prediction(PN, fw16)
    scale = np.longdouble(2) ** 32
    periods = word.astype(np.longdouble) + fine.astype(np.longdouble) / scale
    offsets = np.longdouble(PN) / periods - 1
    return (offsets - fw16.astype(np.longdouble) / scale) * scale


@pytest.mark.parametrize("PN", [384, 1310720, 93 << 20, (1 << 46) - 12345])
def test_prediction_follows_the_period_over_fw16(PN):
    offsets = prediction_offsets(PN)
    assert offsets.max() < PREDICTION_HIGH * 2 ** 32
    assert offsets.min() > PREDICTION_LOW * 2 ** 32


def test_prediction_bound_is_reached_at_the_ends_of_fw16():
    # x^4 (1 + x) reaches 0.063 x 2^-32 at |x| = 2^-9
    offsets = prediction_offsets(384)
    assert offsets.max() > 0.06


PREDICTION_WITHOUT_CUBE = os.path.join(ROOT, "tests", "cases", "prediction_1v5_without_cube.py")
FAULT_CUBE = ("without the x^3 term the prediction is PN (1 - x + x^2), whose offset "
              "reaches x^3, some 32 x 2^-32, at the ends of fw16")


def load_prediction(path):
    spec = importlib.util.spec_from_file_location(os.path.basename(path)[:-3], path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.predicted_periods


@pytest.mark.parametrize("prediction", [
    pytest.param(None, id="release_1v5"),
    pytest.param(PREDICTION_WITHOUT_CUBE, id="without_cube",
                 marks=pytest.mark.xfail(strict=True, reason=FAULT_CUBE))])
def test_largest_offset_of_the_short_periods(prediction):
    """The largest x' - x for PN from 384 to 520 lies between 0.068 and
    0.07 x 2^-32 (0.0688 at PN = 392, fw16 = 8,384,515).

    Only fw16 within 8,608 codes of either end of its range is swept, from
    8,380,000 up and from -2^23 to -8,380,001, which holds the peak at every
    PN and keeps the run short. The whole range is swept at four PN above."""
    if prediction is not None:
        prediction = load_prediction(prediction)
    top = np.arange(8380000, 1 << 23, dtype=np.int64)
    fw16 = np.concatenate((-top - 1, top))
    largest = max(prediction_offsets(PN, fw16, prediction).max() for PN in range(384, 521))
    assert 0.068 <= largest <= 0.07


@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_prediction_shortens_the_period_of_a_fast_reference(release):
    PN = 1310720
    fw16 = round(20e-6 * 2 ** 32)
    exact = PN / (1 + fw16 / 2 ** 32)
    found = period(release, PN, fw16 << 16)
    assert abs(found - exact) <= PN * PREDICTION_HIGH


@pytest.mark.parametrize("m", [1, 2, 170, 65535])
def test_edge_keeps_the_fraction_of_m_periods(m):
    for PN, FW in ((384, -(1 << 39)), (1310720, 85899 << 16), ((1 << 46) - 1, (1 << 39) - 1)):
        Pc, fine_Pc = arith.corrected_period_1v5(PN, FW)
        E, fine_E = (1 << 48) - 5, (1 << 32) - 7
        Ep, fine_Ep = arith.predicted_edge_1v5(E, fine_E, m, Pc, fine_Pc)
        exact = (E << 32) + fine_E + m * ((Pc << 32) + fine_Pc)
        assert (Ep << 32) + fine_Ep == exact % (1 << 80)


def test_build_out_clears_the_fraction_of_the_edge():
    state = arith.initial_state(RELEASE_1V5, arith.MODE_LOCK)
    state.E, state.fine_E, state.stored_input, state.stored_valid = 1000, 12345, 1, 1
    gains = arith.ChannelGains(PN=1310720)
    kind, _ = arith.channel_update(state, gains, 0, (5000, 1), False, RELEASE_1V5)
    assert kind == arith.UPDATE_BUILDOUT
    assert (state.E, state.fine_E) == (5000, 0)


# ----------------------------------------------------------------------------
# Prediction at the longest periods
# ----------------------------------------------------------------------------

# PN stays below 2^46 - 2^37, so Pc stays below 2^46 and the high operand
# CH = Pc[46:23] stays positive in the signed multiplier. Pc is largest at the
# lowest fw16.
PN_LIMIT = (1 << 46) - (1 << 37)
MINUS_100_PPM = round(-100e-6 * 2 ** 32)
FAULT_LONG_PERIOD = ("PN = 2^46 - 2^30 lies above the limit, and at -100 ppm Pc is "
                     "2^46 + 5,963,733,447, so CH is 0x8002C6, negative to the multiplier")


@pytest.mark.parametrize("PN, fw16", [
    *[(PN, fw16) for PN in (PN_LIMIT - 1, PN_LIMIT - 2, PN_LIMIT - (1 << 20))
      for fw16 in (-(1 << 23), -(1 << 23) + 1, -(1 << 23) + 1000)],
    (PN_LIMIT - 1, MINUS_100_PPM),
    (PN_LIMIT - 1, (1 << 23) - 1),
    pytest.param((1 << 46) - (1 << 30), MINUS_100_PPM, id="above_the_limit",
                 marks=pytest.mark.xfail(strict=True, reason=FAULT_LONG_PERIOD))])
def test_period_stays_below_2_46_up_to_the_limit_of_PN(PN, fw16):
    Pc, _ = arith.corrected_period_1v5(PN, fw16 << 16)
    CH = arith.signed(arith.field_bits(Pc, 46, 23), 24)
    assert CH >= 0
    assert Pc < 1 << 46


# ----------------------------------------------------------------------------
# Loop with a fast reference
# ----------------------------------------------------------------------------

def window_bound(y, PN, edges, drift):
    """Largest |mean word / 2^48 - y| over a window of edges, to first order.

    The predictions of the window sum to Ep at its end less Ep at its start,
    and Ep - t lies within 1 fine unit of e, so the mean Pc is within
    (drift + 2) / edges of the measured period PN / (1 + y)."""
    window = (abs(drift) + 2) * (1 + y) ** 2 / (PN * edges)
    return -PREDICTION_HIGH - window, WORD_STEP - PREDICTION_LOW + window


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


class PhaseWatch:
    """Edge count and phase error of every tracking update."""

    def __init__(self):
        self.updates = []
        self.track = arith.tracking_update

    def __call__(self, state, gains, ts, cnt, release=arith.RELEASE_1V0):
        m = (cnt - state.LASTCNT) & arith.MASK16
        e = self.track(state, gains, ts, cnt, release)
        self.updates.append((m, e))
        return e


def fast_reference_words(release, channels, ppm, frames, tolerance=400):
    """PN, FW and (m, e) of every tracking update of channel 0 on input 0, ppm fast."""
    run, PN = fast_reference_run(channels, ppm, frames, tolerance)
    watch = PhaseWatch()
    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(arith, "tracking_update", watch)
        updates = Engine(run.scenario, release).run().updates
    words = [arith.signed(update.word, 48) for update in updates if update.kind == UPDATE_TRACK]
    assert len(words) == len(watch.updates)
    return PN, words, watch.updates


@pytest.mark.parametrize("channels", [8, 4])
@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_word_moves_towards_a_fast_reference(release, channels):
    _, words, _ = fast_reference_words(release, channels, 20.0, 600)
    target = 20e-6 * 2 ** 48
    assert len(words) >= 25
    assert 0 < words[-1] < target
    assert words[-1] > words[-5]


@pytest.mark.parametrize("ppm", [20.0, 1900.0, -1900.0])
@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_word_settles_at_the_reference_offset(release, ppm):
    # the loop at +-1,900 ppm settles within some 2,000 of the 3,000 edges
    PN, words, phases = fast_reference_words(release, 8, ppm, 60000, tolerance=4000)
    edges = 1000
    # the word of update k sets the prediction of update k + 1
    window = words[-edges - 1:-1]
    assert all(m == 1 for m, _ in phases[-edges - 1:])
    y = ppm * 1e-6
    error = sum(window) / edges / 2 ** 48 - y
    low, high = window_bound(y, PN, edges, phases[-1][1] - phases[-edges - 1][1])
    assert low < error < high


def timestamp_loop(release, PN, ppm, m, updates):
    """Words and phase errors of a LOCK channel whose reference is ppm fast,
    m edges per update, from timestamps floored to whole fine units."""
    y = Fraction(round(ppm * 1000), 10 ** 9)
    edge = Fraction(PN) / (1 + y)
    gains = arith.ChannelGains(KP=8388607, KI=81919, PN=PN, FWLIM=arith.MAX48,
                               ILIM=arith.MAX48)
    state = arith.initial_state(release, arith.MODE_LOCK)
    time = Fraction(1000) + Fraction(1, 3)
    state.E = int(time)
    words, phases = [], []
    for update in range(1, updates + 1):
        time += m * edge
        phases.append(arith.tracking_update(state, gains, int(time), update * m & arith.MASK16,
                                            release))
        words.append(arith.signed(state.FW, 48))
    return words, phases


@pytest.mark.parametrize("PN, m, ppm", [
    (1310720, 1, 20.0), (1310720, 1, 1900.0), (1310720, 1, -1900.0),
    (819200, 1, 20.0), (819200, 1, 1900.0), (819200, 1, -1900.0),
    (384, 170, 20.0), (384, 170, -20.0)])
@pytest.mark.parametrize("release", releases(FAULT_SIGN))
def test_word_settles_within_the_bound(release, PN, m, ppm):
    updates, edges = 60000, 50000
    words, phases = timestamp_loop(release, PN, ppm, m, updates)
    window = words[-edges - 1:-1]
    y = ppm * 1e-6
    error = sum(window) / edges / 2 ** 48 - y
    low, high = window_bound(y, PN, edges * m, phases[-1] - phases[-edges - 1])
    assert low < error < high


FAULT_FROZEN_F = ("P11 is 0 from the 70th tracking update on (Q1 = 2^16 per step), so K1 is 0 "
                  "and f moves only by d from then. The first holdover word lies 0.75 ppm "
                  "above the offset and the last 50 tracking words 0.28 to 0.60 ppm above it")


@pytest.mark.parametrize("release", [
    pytest.param(RELEASE_1V4, marks=pytest.mark.xfail(strict=True, reason=FAULT_SIGN)),
    pytest.param(RELEASE_1V5, marks=pytest.mark.xfail(strict=True, reason=FAULT_FROZEN_F))])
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
    assert "products: 54 (mult0 29, mult1 25)" in result.stdout
    assert "u_chan_state   6 reads   6 writes" in result.stdout
    assert "longest dependent chain: 67 cycles" in result.stdout


@pytest.mark.parametrize("row, moved, message", [
    ("38,acc0,add,Ep,EpW@acc0", "37,acc0,add,Ep,EpW@acc0",
     "Ep reads EpW from acc0 in cycle 37, whose running sum is PcW2"),
    ("31,acc0,add,Pc,PcW2@acc0", "30,acc0,add,Pc,PcW2@acc0",
     "Pc reads PcF from acc1 in cycle 30, whose running sum is PcF1"),
    ("90,u_chan_state,write,fine_E_out", "5,u_chan_state,write,fine_E_out",
     "u_chan_state has a read and a write in cycle 5")])
def test_slot_table_1v5_fails_with_a_moved_row(tmp_path, row, moved, message):
    with open(SLOT_TABLE_1V5) as handle:
        text = handle.read()
    assert text.count(row) == 1
    path = tmp_path / "slot_table_moved.csv"
    path.write_text(text.replace(row, moved))
    result = check_slots(str(path))
    assert result.returncode == 1
    assert message in result.stdout
