# ============================================================================
# estimator_1v4_signed_fine_d.py - release 1.4 reading fine_d as signed
# ============================================================================
# Bad input for the mirrored noisy case: the correction takes d's fine word
# as a signed 24-bit value, so d loses one LSB in every correction that finds
# bit 23 of fine_d set.

from model import arith


def correct(state, gains):
    if state.fine_d >> 23:
        state.fine_d -= 1 << 24
    arith.estimator_correct_1v4(state, gains)


ESTIMATOR = arith.Estimator(arith.estimator_predict_1v4, correct, arith.phase_alarm_1v1,
                            arith.alarm_limit_1v1, arith.ESTIMATORS[arith.RELEASE_1V4].keeps,
                            False)
