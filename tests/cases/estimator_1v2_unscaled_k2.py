# ============================================================================
# estimator_1v2_unscaled_k2.py - release 1.2 estimator with 1.1's K2 step
# ============================================================================
# Bad input for the bound against the floating-point reference: K2 keeps
# 1.1's step of 2^-23 per update instead of 2^-37, so the drift gains of slow
# references floor to 0.

from model import arith


KALMAN_GAINS = arith.kalman_gains_1v2


def kalman_gains(state, gains):
    K1, K2 = KALMAN_GAINS(state, gains)
    return K1, (K2 >> 14) << 14


def correct(state, gains):
    original = arith.kalman_gains_1v2
    arith.kalman_gains_1v2 = kalman_gains
    try:
        arith.estimator_correct_1v2(state, gains)
    finally:
        arith.kalman_gains_1v2 = original


ESTIMATOR = arith.Estimator(arith.estimator_predict_1v2, correct, arith.phase_alarm_1v1,
                            arith.alarm_limit_1v1, arith.ESTIMATORS[arith.RELEASE_1V2].keeps,
                            False)
