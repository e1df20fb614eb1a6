# ============================================================================
# estimator_1v4_p01_without_p11_low.py - P01 without A * P11L
# ============================================================================
# Bad input for the time-error terms between edges: P01 leaves out the
# product of A with the low half of P11, up to 256 LSB per update at
# A = 2^16, where the allowance is 5.

from model import arith

PREDICT = arith.time_error_predict_1v4


def time_error_predict(state, gains):
    p, P00, P01, P02 = PREDICT(state, gains)
    _, P11L = arith.split48(state.P11)
    return p, P00, arith.sat(P01 - ((gains.A * P11L) >> 31), 48), P02
