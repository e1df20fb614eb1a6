# ============================================================================
# estimator_1v4_step_without_q2.py - release 1.4 step that ignores Q2
# ============================================================================
# Bad input for the drift step at the largest Q2: the covariance step adds no
# drift noise, so P22 keeps falling and d does not follow a change of drift.

from model import arith

STEP = arith.covariance_step_1v4


def covariance_step(state, gains):
    STEP(state, arith.ChannelGains(**{**vars(gains), "Q2": 0}))
