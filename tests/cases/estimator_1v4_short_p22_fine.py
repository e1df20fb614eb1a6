# ============================================================================
# estimator_1v4_short_p22_fine.py - release 1.4 with a 24-bit P22 fine word
# ============================================================================
# Bad input for the bound on d: the low 24 bits of P22's fine word are cleared
# after every correction, so P22 floors to 0 within some thousand edges of a
# 1 Hz reference and d stops following the floating-point reference.

from model import arith


def correct(state, gains):
    arith.estimator_correct_1v4(state, gains)
    state.fine22 &= ~((1 << 24) - 1)


ESTIMATOR = arith.Estimator(arith.estimator_predict_1v4, correct, arith.phase_alarm_1v1,
                            arith.alarm_limit_1v1, arith.ESTIMATORS[arith.RELEASE_1V4].keeps,
                            False)
