# ============================================================================
# estimator_1v4_third_without_low_half.py - Q2 / 3 from Q2H alone
# ============================================================================
# Bad input for the check of the Q2 / 3 term: the product of Q2L is left
# out, so the term falls short by up to 2^36 / 3 fine11 LSB.

from model.arith import THIRD, split48


def third_of(Q2):
    QH, _ = split48(Q2)
    return (QH * THIRD) << 12
