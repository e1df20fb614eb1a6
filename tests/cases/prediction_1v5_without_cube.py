# ============================================================================
# prediction_1v5_without_cube.py - period prediction without its x^3 term
# ============================================================================
# Bad input for the check of the prediction's largest offset: the bend is
# x^2 alone, so the offset x' - x grows to about -x^3.

from model.arith import MASK32


def predicted_periods(PN, fw16):
    bend = (fw16 * fw16) >> 24
    PH, PL = PN >> 23 & 0xFFFFFF, PN & 0x7FFFFF
    first_high, first_low = PH * fw16, PL * fw16
    bend_high, bend_low = PH * bend, PL * bend
    word = PN + (bend_high >> 17) + (bend_low >> 40) - (first_high >> 9) - (first_low >> 32)
    fine = (((bend_high & 0x1FFFF) << 15) + ((bend_low >> 8) & MASK32)
            - ((first_high & 0x1FF) << 23) - (first_low & MASK32))
    return word + (fine >> 32), fine & MASK32
