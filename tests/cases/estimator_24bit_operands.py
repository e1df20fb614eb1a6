# ============================================================================
# estimator_24bit_operands.py - release 1.1 estimator with 24-bit covariance operands
# ============================================================================
# Bad input for the bound against the floating-point reference: every
# covariance operand is P >>> 24 as in release 1.0, and the low words are left
# out.

from model import arith
from model.arith import MAX48, pos, sat


def predict(state, gains, hold):
    A = gains.A
    if hold:
        g = sat((state.f - state.FW) >> 16, 24)
        T = sat(state.P11 + state.P12, 48)
        p = sat(state.p + A * g, 48)
        P00 = pos(state.P00 + ((A * (state.P01 >> 24)) >> 7)
                  + ((gains.A2 * (state.P11 >> 24)) >> 24) + gains.Q0)
        P01 = sat(state.P01 + state.P02 + ((A * (T >> 24)) >> 8), 48)
        P02 = sat(state.P02 + ((A * (state.P12 >> 24)) >> 8), 48)
    else:
        p = P00 = P01 = P02 = 0

    state.f = sat(state.f + state.d, 48)
    X = state.P11 + 2 * state.P12 + state.P22 + gains.Q1
    if X <= MAX48:
        state.P11, state.P12, state.P22 = (pos(X), sat(state.P12 + state.P22, 48),
                                           pos(state.P22 + gains.Q2))
    state.p, state.P00, state.P01, state.P02 = p, P00, P01, P02


def correct(state, gains):
    K1, K2 = arith.kalman_gains_1v1(state, gains)
    v = sat(state.FW - state.f, 48)
    vH, vL = arith.split48(v)
    state.f = sat(state.f + ((K1 * vH) << 1) + ((K1 * vL) >> 22), 48)
    state.d = sat(state.d + ((K2 * vH) << 1) + ((K2 * vL) >> 22), 48)

    RH = arith.field_bits(gains.R, 31, 23)
    RL = arith.field_bits(gains.R, 22, 0)
    state.P22 = pos(state.P22 - ((K2 * (state.P12 >> 24)) << 1))
    state.P11 = pos(K1 * RH + ((K1 * RL) >> 23))
    state.P12 = sat(K2 * RH + ((K2 * RL) >> 23), 48)


ESTIMATOR = arith.Estimator(predict, correct, arith.phase_alarm_1v1, arith.alarm_limit_1v1)
