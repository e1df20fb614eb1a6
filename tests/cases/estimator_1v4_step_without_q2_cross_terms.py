# ============================================================================
# estimator_1v4_step_without_q2_cross_terms.py - step without Q2 in X11, X12
# ============================================================================
# Bad input for the bound cases: the covariance step adds Q2 to P22 alone and
# leaves out its terms in P11 (Q2 / 3) and in P12 (Q2), the two sums whose
# shifts release 1.4 changed with Q2's unit.

from model.arith import (FINE11_BITS, FINE12_BITS, FINE22_BITS, MAX48, Q2_SHIFT_1V4,
                         covariance_1v4, pos_bits, set_covariance_1v4)


def covariance_step(state, gains):
    P11, P12, P22 = covariance_1v4(state)
    P22_top = P22 >> (FINE22_BITS - FINE12_BITS)
    X11 = P11 + P12 + P22_top + (gains.Q1 << FINE11_BITS)
    X12 = P12 + 2 * P22_top
    X22 = P22 + (gains.Q2 << (FINE22_BITS - Q2_SHIFT_1V4))
    if (X11 >> FINE11_BITS <= MAX48 and abs(X12 >> FINE12_BITS) <= MAX48
            and X22 >> FINE22_BITS <= MAX48):
        set_covariance_1v4(state, pos_bits(X11, 48 + FINE11_BITS), X12,
                           pos_bits(X22, 48 + FINE22_BITS))

