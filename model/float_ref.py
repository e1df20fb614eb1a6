# ============================================================================
# float_ref.py - holdover estimator in real arithmetic
# ============================================================================

import math
from dataclasses import dataclass

from .arith import (INIT_P11_1V2, INIT_P22_1V2, INIT_STEP_COUNT, Q2_SHIFT_1V4, RELEASE_1V2,
                    RELEASE_1V4, RELEASE_1V5, STEP_UPDATES, STEP_WAIT, UPDATE_HOLD, UPDATE_PREDICT,
                    UPDATE_TRACK)

MAX48 = float((1 << 47) - 1)
GAIN_MAX = 1.0 - 2.0 ** -23


def sat(value, bits):
    return max(-2.0 ** (bits - 1), min(2.0 ** (bits - 1) - 1, value))


def pos(value):
    return max(0.0, min(MAX48, value))


def clamp(value, limit):
    return max(-limit, min(limit, sat(value, 48)))


@dataclass
class FloatEstimator:
    p: float = 0.0
    f: float = 0.0
    d: float = 0.0
    P00: float = 0.0
    P01: float = 0.0
    P02: float = 0.0
    P11: float = float(1 << 32)
    P12: float = 0.0
    P22: float = float(1 << 32)
    FW: float = 0.0
    phase_alarm: int = 0


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------

def predict(state, gains, hold):
    if hold:
        A = gains.A
        g = sat((state.f - state.FW) / 2 ** 16, 24)
        T = sat(state.P11 + state.P12, 48)
        p = sat(state.p + A * g, 48)
        P00 = pos(state.P00 + A * state.P01 / 2 ** 31 + gains.A2 * state.P11 / 2 ** 48
                  + gains.Q0)
        P01 = sat(state.P01 + state.P02 + A * T / 2 ** 32, 48)
        P02 = sat(state.P02 + A * state.P12 / 2 ** 32, 48)
    else:
        p = P00 = P01 = P02 = 0.0

    state.f = sat(state.f + state.d, 48)
    X = state.P11 + 2 * state.P12 + state.P22 + gains.Q1
    if X <= MAX48:
        state.P11, state.P12, state.P22 = (pos(X), sat(state.P12 + state.P22, 48),
                                           pos(state.P22 + gains.Q2))

    state.p, state.P00, state.P01, state.P02 = p, P00, P01, P02


# ----------------------------------------------------------------------------
# Correction
# ----------------------------------------------------------------------------

def gains_of(state, gains):
    S = max(1.0, min(state.P11 + gains.R, MAX48))
    K1 = max(-1.0, min(GAIN_MAX, state.P11 / S))
    K2 = max(-1.0, min(GAIN_MAX, state.P12 / S))
    return K1, K2


def correct(state, gains):
    K1, K2 = gains_of(state, gains)
    v = sat(state.FW - state.f, 48)
    state.f = sat(state.f + K1 * v, 48)
    state.d = sat(state.d + K2 * v, 48)
    state.P22 = pos(state.P22 - K2 * state.P12)
    state.P11 = pos(K1 * gains.R)
    state.P12 = sat(K2 * gains.R, 48)


# ----------------------------------------------------------------------------
# Alarm and holdover word
# ----------------------------------------------------------------------------

def phase_alarm(state, gains):
    w = gains.PLIM - abs(state.p) / 2 ** 16
    W = min(w, 2.0 ** 23 - 1)
    return int(w < 0 or state.P00 > W * W)


def holdover_word(state, gains):
    return clamp(state.f, gains.FWLIM)


# ----------------------------------------------------------------------------
# One update
# ----------------------------------------------------------------------------

def update(state, gains, kind, word=None):
    """Runs one update of the given kind.

    word is the loop's FW of a tracking update, and the averager's word of a
    HOLD update from the averager (None from the estimator)."""
    if kind == UPDATE_HOLD:
        predict(state, gains, True)
        state.FW = holdover_word(state, gains) if word is None else float(word)
        state.phase_alarm = phase_alarm(state, gains)
        return
    state.phase_alarm = 0
    if kind == UPDATE_TRACK:
        state.FW = float(word)
    predict(state, gains, False)
    if kind == UPDATE_TRACK:
        correct(state, gains)


# ----------------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------------

# f is a whole number of FW units in f and the rest in fraction, so that a
# drift of a fraction of a unit per update is not lost against f itself.
F_MAX = 2.0 ** 47
V_MAX = 2.0 ** 39
K2_MAX = 2.0 ** -14


@dataclass
class FloatEstimator1v2:
    p: float = 0.0
    f: float = 0.0
    fraction: float = 0.0
    d: float = 0.0
    P00: float = 0.0
    P01: float = 0.0
    P02: float = 0.0
    P11: float = float(INIT_P11_1V2)
    P12: float = 0.0
    P22: float = float(INIT_P22_1V2)
    step: int = INIT_STEP_COUNT
    FW: float = 0.0
    phase_alarm: int = 0

    # Q2 in P22 units, and A2 as the gains word or A^2 / 2^16
    q2_scale = 1.0
    a2_from_a = False

    def q2(self, gains):
        return gains.Q2 * self.q2_scale

    def a2(self, gains):
        return gains.A * gains.A / 2 ** 16 if self.a2_from_a else gains.A2

    def frequency(self):
        return self.f + self.fraction

    def add_frequency(self, value):
        fraction = self.fraction + value
        whole = math.floor(fraction)
        self.f += whole
        self.fraction = fraction - whole
        if self.f >= F_MAX:
            self.f, self.fraction = F_MAX - 1, 1.0 - 2.0 ** -32
        elif self.f < -F_MAX:
            self.f, self.fraction = -F_MAX, 0.0


class FloatEstimator1v4(FloatEstimator1v2):
    """Release 1.4: Q2 2^12 finer, A2 from A; the equations are those of 1.2."""
    q2_scale = 2.0 ** -Q2_SHIFT_1V4
    a2_from_a = True


def covariance_step_1v2(state, gains):
    q2 = state.q2(gains)
    X11 = state.P11 + state.P12 + state.P22 + gains.Q1 + q2 / 3
    X12 = state.P12 + 2 * state.P22 + q2
    X22 = state.P22 + q2
    if max(X11, abs(X12), X22) <= MAX48:
        state.P11, state.P12, state.P22 = pos(X11), X12, pos(X22)


def advance_1v2(state, gains, count):
    """count prediction-only or HOLD updates of f, d, step and the block."""
    while count:
        run = count if state.step & STEP_WAIT else min(count, STEP_UPDATES - state.step)
        state.add_frequency(run * state.d / 2 ** 32)
        count -= run
        if state.step & STEP_WAIT:
            continue
        state.step = (state.step + run) % STEP_UPDATES
        if state.step == 0:
            covariance_step_1v2(state, gains)


def predict_1v2(state, gains, keep):
    if keep:
        A = gains.A
        p = sat(state.p + A * sat(state.frequency() - state.FW, 48) / 2 ** 16, 48)
        P00 = pos(state.P00 + A * state.P01 / 2 ** 31 + state.a2(gains) * state.P11 / 2 ** 48
                  + gains.Q0)
        P01 = sat(state.P01 + state.P02 / 2 ** 16
                  + A * (state.P11 + state.P12 / 2 ** 16) / 2 ** 32, 48)
        P02 = sat(state.P02 + A * state.P12 / 2 ** 32, 48)
    else:
        p = P00 = P01 = P02 = 0.0
    advance_1v2(state, gains, 1)
    state.p, state.P00, state.P01, state.P02 = p, P00, P01, P02


def correct_1v2(state, gains):
    if state.step & STEP_WAIT:
        state.step = (state.step + 1) % STEP_UPDATES
    S = max(1.0, min(state.P11 + gains.R, MAX48))
    K1 = max(0.0, min(GAIN_MAX, state.P11 / S))
    K2 = max(-K2_MAX, min(K2_MAX, state.P12 / S / 2 ** 16))
    v = max(-V_MAX, min(V_MAX, state.FW - state.frequency()))
    state.add_frequency(K1 * v)
    state.d = sat(state.d + K2 * v * 2 ** 32, 48)
    state.P22 = pos(state.P22 - K2 * state.P12 * 2 ** 14)
    if K1 >= 0.5:
        state.P11 = pos(K1 * gains.R)
        state.P12 = sat(K2 * gains.R * 2 ** 16, 48)
    else:
        state.P11 = pos(state.P11 - K1 * state.P11)
        state.P12 = sat(state.P12 - K1 * state.P12, 48)
    state.p = state.P00 = state.P01 = state.P02 = 0.0


def holdover_word_1v2(state, gains):
    return clamp(state.f, gains.FWLIM)


def update_1v2(state, gains, kind, word=None):
    if kind == UPDATE_HOLD:
        predict_1v2(state, gains, True)
        state.FW = holdover_word_1v2(state, gains) if word is None else float(word)
        state.phase_alarm = phase_alarm(state, gains)
        return
    state.phase_alarm = 0
    if kind == UPDATE_TRACK:
        state.FW = float(word)
    predict_1v2(state, gains, kind == UPDATE_PREDICT)
    if kind == UPDATE_TRACK:
        correct_1v2(state, gains)


def new_state(release=RELEASE_1V2):
    if release in (RELEASE_1V4, RELEASE_1V5):
        return FloatEstimator1v4()
    return FloatEstimator1v2() if release == RELEASE_1V2 else FloatEstimator()


def update_of(release=RELEASE_1V2):
    return update_1v2 if release in (RELEASE_1V2, RELEASE_1V4, RELEASE_1V5) else update

