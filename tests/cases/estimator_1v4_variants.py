# ============================================================================
# estimator_1v4_variants.py - release 1.4 without one of its changes
# ============================================================================
# Each variant patches the model's release 1.4 for the comparison of bench
# words. short_k2 is the bad input: with K2's lower half cleared the
# slow_drift run must differ.

import contextlib

from model import arith


def a2_word(state, gains):
    return arith.time_error_predict_1v2(state, gains)


def coarse_q2(original):
    def step(state, gains):
        original(state, arith.ChannelGains(**{**vars(gains), "Q2": gains.Q2 << 12}))
    return step


def no_fine_d(original):
    def correct(state, gains):
        original(state, gains)
        state.fine_d = 0
    return correct


def short_k2(original):
    def kalman_gains(state, gains):
        K1, K2 = original(state, gains)
        return K1, (K2 >> 24) << 24
    return kalman_gains


VARIANTS = {
    "a2_word": ("time_error_predict_1v4", lambda original: a2_word),
    "coarse_q2": ("covariance_step_1v4", coarse_q2),
    "no_fine_d": ("estimator_correct_1v4", no_fine_d),
    "short_k2": ("kalman_gains_1v4", short_k2),
}


@contextlib.contextmanager
def variant(name):
    function, patch = VARIANTS[name]
    original = getattr(arith, function)
    setattr(arith, function, patch(original))
    try:
        yield
    finally:
        setattr(arith, function, original)
