# ============================================================================
# estimator_1v4_step_single_p22.py - step adding P22 once to P12
# ============================================================================
# Bad input for the covariance between edges: X12 takes P22 once instead of
# twice, so P12 and then P11 leave the reference by P22 in every step.

from model.arith import (FINE11_BITS, FINE12_BITS, FINE22_BITS, MAX48, Q2_SHIFT_1V4,
                         covariance_1v4, pos_bits, set_covariance_1v4, third_of_1v4)


def covariance_step(state, gains):
    P11, P12, P22 = covariance_1v4(state)
    P22_top = P22 >> (FINE22_BITS - FINE12_BITS)
    X11 = P11 + P12 + P22_top + (gains.Q1 << FINE11_BITS) + third_of_1v4(gains.Q2)
    X12 = P12 + P22_top + (gains.Q2 << (FINE12_BITS - Q2_SHIFT_1V4))
    X22 = P22 + (gains.Q2 << (FINE22_BITS - Q2_SHIFT_1V4))
    if (X11 >> FINE11_BITS <= MAX48 and abs(X12 >> FINE12_BITS) <= MAX48
            and X22 >> FINE22_BITS <= MAX48):
        set_covariance_1v4(state, pos_bits(X11, 48 + FINE11_BITS), X12,
                           pos_bits(X22, 48 + FINE22_BITS))
