# ============================================================================
# estimator_1v4_n1_without_fine11.py - K1 from P11 without its fine word
# ============================================================================
# Bad input for the bound cases: N1 is formed from P11 alone, as in release
# 1.2, so K1 loses its precision once P11 falls to a few LSB. K2 is that of
# release 1.4.

from model import arith

GAINS = arith.kalman_gains_1v4


def kalman_gains(state, gains):
    _, K2 = GAINS(state, gains)
    fine11 = state.fine11
    state.fine11 = 0
    K1, _ = GAINS(state, gains)
    state.fine11 = fine11
    return K1, K2
