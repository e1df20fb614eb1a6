# ============================================================================
# arith.py - bit-exact channel update arithmetic
# ============================================================================

from dataclasses import dataclass, field
from math import isqrt
from typing import Callable

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MAX32 = MASK32
MASK48 = (1 << 48) - 1
MAX48 = (1 << 47) - 1
INIT_COVARIANCE = 1 << 40
INIT_COVARIANCE_1V1 = 1 << 32
HISTORY_SAMPLES = 128

RELEASE_1V0 = "1.0"
RELEASE_1V1 = "1.1"
RELEASE_1V2 = "1.2"
RELEASE_1V4 = "1.4"
RELEASE_1V5 = "1.5"
RELEASES = (RELEASE_1V0, RELEASE_1V1, RELEASE_1V2, RELEASE_1V4, RELEASE_1V5)
RELEASE = RELEASE_1V2

# Release 1.2 estimator: covariance step of 2^15 updates, 32 fraction bits of f
STEP_LOG = 15
STEP_UPDATES = 1 << STEP_LOG
STEP_WAIT = STEP_UPDATES
INIT_STEP_COUNT = STEP_WAIT | (STEP_UPDATES - 128)
INIT_P11_1V2 = 1 << 40
INIT_P22_1V2 = 1 << 40
FINE_BITS = 32
MAX80 = (1 << 79) - 1
THIRD = 5592405

# Release 1.4 estimator: fine words below P11, P12, P22 and d, a 48-bit K2,
# Q2 2^12 finer and A2 formed from A
FINE11_BITS = 24
FINE12_BITS = 24
FINE22_BITS = 48
FINE_D_BITS = 24
Q2_SHIFT_1V4 = 12
A2_MAX = (1 << 23) - 1

MODE_INIT = 0
MODE_LOCK = 1
MODE_HOLD = 2


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def clamp(value, limit):
    # Limits above 2^47 - 1 would not fit the signed result, so the sum is
    # saturated to 48 bits as well.
    return max(-limit, min(limit, sat(value, 48)))


def shift_left_sat48(value, amount):
    return sat(value << amount, 48)


def field_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def pos(value):
    return max(0, min(MAX48, value))


def split48(value):
    """High word X[47:24] (signed) and low word X[23:1] (unsigned)."""
    return value >> 24, (value >> 1) & ((1 << 23) - 1)


# ----------------------------------------------------------------------------
# Gains of one channel
# ----------------------------------------------------------------------------

@dataclass
class ChannelGains:
    KP: int = 0
    KI: int = 0
    PN: int = 0
    FWLIM: int = 0
    ILIM: int = 0
    A: int = 0
    A2: int = 0
    Q0: int = 0
    Q1: int = 0
    Q2: int = 0
    R: int = 1
    PLIM: int = 0
    AVG_LOG: int = 0

    @classmethod
    def from_words(cls, words):
        return cls(
            KP=signed(words[0], 24),
            KI=signed(words[1], 24),
            PN=(words[2] | (field_bits(words[3], 15, 0) << 32)) & MASK48,
            FWLIM=(words[4] | (field_bits(words[5], 15, 0) << 32)) & MASK48,
            ILIM=(words[6] | (field_bits(words[7], 15, 0) << 32)) & MASK48,
            A=signed(words[8], 24),
            A2=signed(words[9], 24),
            Q0=words[10] & 0xFFFFFFFF,
            Q1=words[11] & 0xFFFFFFFF,
            Q2=words[12] & 0xFFFFFFFF,
            R=words[13] & 0xFFFFFFFF,
            PLIM=words[14] & 0xFFFFFFFF,
            AVG_LOG=field_bits(words[15], 2, 0),
        )


# ----------------------------------------------------------------------------
# Channel memory words
# ----------------------------------------------------------------------------

@dataclass
class ChannelState:
    # u_chan_state
    E: int = 0
    LASTCNT: int = 0
    fine_E: int = 0
    I: int = 0
    mode: int = MODE_INIT
    stored_input: int = 0
    stored_valid: int = 0
    FW: int = 0
    AVG_ACC: int = 0
    avg_count: int = 0
    HSUM: int = 0
    history_pointer: int = 0

    # u_estimator
    p: int = 0
    f: int = 0
    d: int = 0
    P00: int = INIT_COVARIANCE
    P01: int = 0
    P02: int = 0
    P11: int = INIT_COVARIANCE
    P12: int = 0
    P22: int = INIT_COVARIANCE
    fine: int = 0
    step: int = 0
    fine11: int = 0
    fine12: int = 0
    fine22: int = 0
    fine_d: int = 0

    # u_history
    history: list = field(default_factory=lambda: [0] * HISTORY_SAMPLES)

    phase_alarm: int = 0


def initial_state(release=RELEASE_1V0, mode=MODE_HOLD):
    state = ChannelState(mode=mode)
    if release == RELEASE_1V1:
        state.P00 = 0
        state.P11 = INIT_COVARIANCE_1V1
        state.P22 = INIT_COVARIANCE_1V1
    elif release in (RELEASE_1V2, RELEASE_1V4, RELEASE_1V5):
        state.P00 = 0
        state.P11 = INIT_P11_1V2
        state.P22 = INIT_P22_1V2
        state.step = INIT_STEP_COUNT
    return state


# ----------------------------------------------------------------------------
# Tracking update
# ----------------------------------------------------------------------------

def corrected_period(PN, FW):
    fw16 = sat(FW >> 16, 24)
    PH = field_bits(PN, 46, 23)
    PL = field_bits(PN, 22, 0)
    return sat(PN + ((PH * fw16) >> 9) + ((PL * fw16) >> 32), 48)


def predicted_edge(E, m, Pc):
    CH = field_bits(Pc, 46, 23)
    CL = field_bits(Pc, 22, 0)
    return (E + ((m * CH) << 23) + m * CL) & MASK48


def corrected_period_1v5(PN, FW):
    """PN (1 - x + x^2 - x^3) with x = fw16 / 2^32: whole fine units and a
    32-bit fraction."""
    fw16 = sat(FW >> 16, 24)
    square = (fw16 * fw16) >> 24
    bend = square - ((square * fw16) >> 32)
    PH = field_bits(PN, 46, 23)
    PL = field_bits(PN, 22, 0)
    first_high, first_low = PH * fw16, PL * fw16
    bend_high, bend_low = PH * bend, PL * bend

    word = PN + (bend_high >> 17) + (bend_low >> 40) - (first_high >> 9) - (first_low >> 32)
    fine = ((field_bits(bend_high, 16, 0) << 15) + field_bits(bend_low, 39, 8)
            - (field_bits(first_high, 8, 0) << 23) - field_bits(first_low, 31, 0))
    return sat(word + (fine >> 32), 48), fine & MASK32


def predicted_edge_1v5(E, fine_E, m, Pc, fine_Pc):
    CH = field_bits(Pc, 46, 23)
    CL = field_bits(Pc, 22, 0)
    FH = field_bits(fine_Pc, 31, 9)
    FL = field_bits(fine_Pc, 8, 0)
    fine = fine_E + ((m * FH) << 9) + m * FL
    word = E + ((m * CH) << 23) + m * CL + (fine >> 32)
    return word & MASK48, fine & MASK32


def tracking_update(state, gains, ts, cnt, release=RELEASE_1V0):
    m = (cnt - state.LASTCNT) & MASK16
    if release == RELEASE_1V5:
        # Ep keeps the fraction of m Pc and e takes the whole part of Ep,
        # positive for an edge that comes early
        Pc, fine_Pc = corrected_period_1v5(gains.PN, state.FW)
        Ep, fine_Ep = predicted_edge_1v5(state.E, state.fine_E, m, Pc, fine_Pc)
        e = sat(signed(Ep - ts, 48), 24)
        state.fine_E = fine_Ep
    else:
        Pc = corrected_period(gains.PN, state.FW)
        Ep = predicted_edge(state.E, m, Pc)
        e = sat(signed(ts - Ep, 48), 24)

    state.I = clamp(state.I + gains.KI * e, gains.ILIM)
    state.FW = clamp(state.I + gains.KP * e, gains.FWLIM)
    state.E = Ep
    state.LASTCNT = cnt
    return e


# ----------------------------------------------------------------------------
# Holdover estimator
# ----------------------------------------------------------------------------

def estimator_predict(state, gains):
    A = gains.A
    A2 = gains.A2

    f16 = sat(state.f >> 16, 24)
    p1 = sat(state.p + A * f16, 48)
    f1 = sat(state.f + state.d, 48)
    d1 = state.d

    h01 = sat(state.P01 >> 24, 24)
    h11 = sat(state.P11 >> 24, 24)
    h12 = sat(state.P12 >> 24, 24)
    P00 = sat(state.P00 + ((A * h01) << 9) + ((A2 * h11) << 8) + gains.Q0, 48)
    P01 = sat(state.P01 + state.P02 + ((A * h11) << 8) + ((A * h12) << 8), 48)
    P02 = sat(state.P02 + ((A * h12) << 8), 48)
    P11 = sat(state.P11 + 2 * state.P12 + state.P22 + gains.Q1, 48)
    P12 = sat(state.P12 + state.P22, 48)
    P22 = sat(state.P22 + gains.Q2, 48)

    state.p, state.f, state.d = p1, f1, d1
    state.P00, state.P01, state.P02 = P00, P01, P02
    state.P11, state.P12, state.P22 = P11, P12, P22


def reciprocal(S):
    # S is clipped to [1, 2^47 - 1] by the caller
    z = 48 - S.bit_length()
    Sn = (S << (z - 1)) >> 24
    Y = 6111432 - (Sn >> 1)
    for _ in range(3):
        t = Sn * Y
        u = sat(((1 << 45) - t) >> 23, 24)
        Y = sat((Y * u) >> 21, 24)
    return z, Sn, Y


def kalman_gains(state, gains):
    S = max(1, min(state.P11 + gains.R, (1 << 47) - 1))
    z, _, Y = reciprocal(S)
    N = [sat(shift_left_sat48(P, z - 1) >> 24, 24)
         for P in (state.P01, state.P11, state.P12)]
    return [sat((Ni * Y) >> 21, 24) for Ni in N]


def estimator_correct(state, gains):
    K0, K1, K2 = kalman_gains(state, gains)

    v = sat(state.FW - state.f, 24)
    p = sat(state.p + ((K0 * v) >> 23), 48)
    f = sat(state.f + ((K1 * v) >> 23), 48)
    d = sat(state.d + ((K2 * v) >> 23), 48)

    g10 = sat(state.P01 >> 24, 24)
    g11 = sat(state.P11 >> 24, 24)
    g12 = sat(state.P12 >> 24, 24)
    P00 = sat(state.P00 - ((K0 * g10) << 1), 48)
    P01 = sat(state.P01 - ((K0 * g11) << 1), 48)
    P02 = sat(state.P02 - ((K0 * g12) << 1), 48)
    P11 = sat(state.P11 - ((K1 * g11) << 1), 48)
    P12 = sat(state.P12 - ((K1 * g12) << 1), 48)
    P22 = sat(state.P22 - ((K2 * g12) << 1), 48)

    state.p, state.f, state.d = p, f, d
    state.P00, state.P01, state.P02 = P00, P01, P02
    state.P11, state.P12, state.P22 = P11, P12, P22


# ----------------------------------------------------------------------------
# Holdover estimator, release 1.1
# ----------------------------------------------------------------------------

def time_error_predict(state, gains):
    """HOLD terms of p and its covariance, from the stored values."""
    A = gains.A
    g = sat((state.f - state.FW) >> 16, 24)
    T = sat(state.P11 + state.P12, 48)
    P01H, P01L = split48(state.P01)
    P11H, _ = split48(state.P11)
    P12H, P12L = split48(state.P12)
    TH, TL = split48(T)

    p = sat(state.p + A * g, 48)
    P00 = pos(state.P00 + ((A * P01H) >> 7) + ((A * P01L) >> 30)
              + ((gains.A2 * P11H) >> 24) + gains.Q0)
    P01 = sat(state.P01 + state.P02 + ((A * TH) >> 8) + ((A * TL) >> 31), 48)
    P02 = sat(state.P02 + ((A * P12H) >> 8) + ((A * P12L) >> 31), 48)
    return p, P00, P01, P02


def estimator_predict_1v1(state, gains, hold):
    time_error = time_error_predict(state, gains) if hold else (0, 0, 0, 0)

    state.f = sat(state.f + state.d, 48)
    X = state.P11 + 2 * state.P12 + state.P22 + gains.Q1
    # The (f, d) block is held at the ceiling, so that it stays positive
    # semi-definite however long the holdover lasts.
    if X <= MAX48:
        state.P11, state.P12, state.P22 = (pos(X), sat(state.P12 + state.P22, 48),
                                           pos(state.P22 + gains.Q2))

    state.p, state.P00, state.P01, state.P02 = time_error


def kalman_gains_1v1(state, gains):
    S = max(1, min(state.P11 + gains.R, MAX48))
    z, _, Y = reciprocal(S)
    N = [sat(shift_left_sat48(P, z - 1) >> 24, 24) for P in (state.P11, state.P12)]
    return [sat((Ni * Y) >> 21, 24) for Ni in N]


def estimator_correct_1v1(state, gains):
    K1, K2 = kalman_gains_1v1(state, gains)

    v = sat(state.FW - state.f, 48)
    vH, vL = split48(v)
    state.f = sat(state.f + ((K1 * vH) << 1) + ((K1 * vL) >> 22), 48)
    state.d = sat(state.d + ((K2 * vH) << 1) + ((K2 * vL) >> 22), 48)

    RH = field_bits(gains.R, 31, 23)
    RL = field_bits(gains.R, 22, 0)
    P12H, P12L = split48(state.P12)
    state.P22 = pos(state.P22 - ((K2 * P12H) << 1) - ((K2 * P12L) >> 22))
    state.P11 = pos(K1 * RH + ((K1 * RL) >> 23))
    state.P12 = sat(K2 * RH + ((K2 * RL) >> 23), 48)


def phase_alarm_1v1(state, gains):
    w = gains.PLIM - (abs(state.p) >> 16)
    W = min(w, (1 << 23) - 1)
    return int(w < 0 or state.P00 > W * W)


def ceil_sqrt(value):
    root = isqrt(value)
    return root if root * root == value else root + 1


def alarm_limit_1v0(state):
    return abs(state.p) >> 16


def alarm_limit_1v1(state):
    """Least PLIM that keeps the alarm low, or None if none does."""
    margin = ceil_sqrt(state.P00)
    if margin > (1 << 23) - 1:
        return None
    return (abs(state.p) >> 16) + margin


# ----------------------------------------------------------------------------
# Holdover estimator, release 1.2
# ----------------------------------------------------------------------------

def sat80(value):
    return max(-MAX80 - 1, min(MAX80, value))


def fine_frequency(state):
    """f with its fine word, 2^-32 FW units."""
    return (state.f << FINE_BITS) | state.fine


def set_fine_frequency(state, value):
    state.f = value >> FINE_BITS
    state.fine = value & MASK32


def third_of(Q):
    QH, QL = split48(Q)
    return QH * THIRD + ((QL * THIRD) >> 23)


def covariance_step(state, gains):
    X11 = state.P11 + state.P12 + state.P22 + gains.Q1 + third_of(gains.Q2)
    X12 = state.P12 + 2 * state.P22 + gains.Q2
    X22 = state.P22 + gains.Q2
    # The block is held as a whole when any entry would pass 2^47 - 1.
    if max(X11, abs(X12), X22) <= MAX48:
        state.P11, state.P12, state.P22 = pos(X11), X12, pos(X22)


def time_error_predict_1v2(state, gains):
    A = gains.A
    DH, DL = split48(sat(state.f - state.FW, 48))
    P01H, P01L = split48(state.P01)
    P11H, P11L = split48(state.P11)
    P12H, P12L = split48(state.P12)

    p = sat(state.p + ((A * DH) << 8) + ((A * DL) >> 15), 48)
    P00 = pos(state.P00 + ((A * P01H) >> 7) + ((A * P01L) >> 30)
              + ((gains.A2 * P11H) >> 24) + gains.Q0)
    P01 = sat(state.P01 + (state.P02 >> 16) + ((A * P11H) >> 8) + ((A * P11L) >> 31)
              + ((A * P12H) >> 24), 48)
    P02 = sat(state.P02 + ((A * P12H) >> 8) + ((A * P12L) >> 31), 48)
    return p, P00, P01, P02


def frequency_predict_1v2(state, gains):
    set_fine_frequency(state, sat80(fine_frequency(state) + state.d))
    if state.step & STEP_WAIT:
        return
    step = state.step == STEP_UPDATES - 1
    state.step = (state.step + 1) % STEP_UPDATES
    if step:
        covariance_step(state, gains)


def estimator_predict_1v2(state, gains, keep):
    time_error = time_error_predict_1v2(state, gains) if keep else (0, 0, 0, 0)
    frequency_predict_1v2(state, gains)
    state.p, state.P00, state.P01, state.P02 = time_error


def frequency_advance_1v2(state, gains, count):
    """count prediction-only or HOLD updates of f, fine, d, step and the block."""
    while count:
        run = count if state.step & STEP_WAIT else min(count, STEP_UPDATES - state.step)
        total = fine_frequency(state) + run * state.d
        # f moves in a straight line, so it saturates within the run only if
        # it ends beyond the limit
        set_fine_frequency(state, sat80(total))
        count -= run
        if state.step & STEP_WAIT:
            continue
        state.step = (state.step + run) % STEP_UPDATES
        if state.step == 0:
            covariance_step(state, gains)


def kalman_gains_1v2(state, gains):
    S = max(1, min(state.P11 + gains.R, MAX48))
    z, _, Y = reciprocal(S)
    N1 = sat(shift_left_sat48(state.P11, z - 1) >> 24, 24)
    N2 = sat(shift_left_sat48(state.P12 >> 2, z - 1) >> 24, 24)
    return sat((N1 * Y) >> 21, 24), sat((N2 * Y) >> 21, 24)


def innovation_1v2(state):
    """FW - f' in 2^-8 FW units."""
    return sat(((state.FW - state.f) << 8) - (state.fine >> 24), 48)


def estimator_correct_1v2(state, gains):
    # The count waits from INIT for the first tracking update, so that no step
    # builds P12 before an edge has been seen.
    if state.step & STEP_WAIT:
        state.step = (state.step + 1) % STEP_UPDATES
    K1, K2 = kalman_gains_1v2(state, gains)

    v = innovation_1v2(state)
    vH, vL = split48(v)
    set_fine_frequency(state, sat80(fine_frequency(state) + ((K1 * vH) << 25)
                                    + ((K1 * vL) << 2)))
    state.d = sat(state.d + ((K2 * vH) << 11) + ((K2 * vL) >> 12), 48)

    P11H, P11L = split48(state.P11)
    P12H, P12L = split48(state.P12)
    state.P22 = pos(state.P22 - ((K2 * P12H) << 1) - ((K2 * P12L) >> 22))
    # K x R while K1 >= 1/2, (1 - K1) P' below, so that the row keeps its
    # precision whether P11' is far above R or far below it
    if K1 >> 22:
        RH = field_bits(gains.R, 31, 23)
        RL = field_bits(gains.R, 22, 0)
        state.P11 = pos(K1 * RH + ((K1 * RL) >> 23))
        state.P12 = sat(((K2 * RH) << 2) + ((K2 * RL) >> 21), 48)
    else:
        state.P11 = pos(state.P11 - ((K1 * P11H) << 1) - ((K1 * P11L) >> 22))
        state.P12 = sat(state.P12 - ((K1 * P12H) << 1) - ((K1 * P12L) >> 22), 48)
    state.p = state.P00 = state.P01 = state.P02 = 0


# ----------------------------------------------------------------------------
# Holdover estimator, release 1.4
# ----------------------------------------------------------------------------

def sat_bits(value, bits):
    """Saturates a value of a word and its fine word as one, so that the fine
    word is all ones at the top and 0 at the bottom of the range."""
    return sat(value, bits)


def pos_bits(value, bits):
    return max(0, min((1 << (bits - 1)) - 1, value))


def wide(word, fine, bits):
    return (word << bits) | fine


def fine_part(value, bits):
    return value & ((1 << bits) - 1)


def covariance_1v4(state):
    """P11, P12 and P22 with their fine words, and d with its own."""
    return (wide(state.P11, state.fine11, FINE11_BITS),
            wide(state.P12, state.fine12, FINE12_BITS),
            wide(state.P22, state.fine22, FINE22_BITS))


def set_covariance_1v4(state, P11, P12, P22):
    state.P11, state.fine11 = P11 >> FINE11_BITS, fine_part(P11, FINE11_BITS)
    state.P12, state.fine12 = P12 >> FINE12_BITS, fine_part(P12, FINE12_BITS)
    state.P22, state.fine22 = P22 >> FINE22_BITS, fine_part(P22, FINE22_BITS)


def wide_drift(state):
    return wide(state.d, state.fine_d, FINE_D_BITS)


def set_wide_drift(state, value):
    state.d, state.fine_d = value >> FINE_D_BITS, fine_part(value, FINE_D_BITS)


def split72(value):
    """Multiplier operands of a word with its 24-bit fine word: bits 71:48
    (signed), 47:25 and 24:2 (unsigned, zero-extended to 24 bits)."""
    return value >> 48, field_bits(value, 47, 25), field_bits(value, 24, 2)


def coefficient_a2(A):
    """A2 = A^2 / 2^16, formed in the slot from the A of the same update."""
    return min((A * A) >> 16, A2_MAX)


def third_of_1v4(Q2):
    QH, QL = split48(Q2)
    return ((QH * THIRD) << 12) + ((QL * THIRD) >> 11)


def covariance_step_1v4(state, gains):
    P11, P12, P22 = covariance_1v4(state)
    P22_top = P22 >> (FINE22_BITS - FINE12_BITS)
    X11 = P11 + P12 + P22_top + (gains.Q1 << FINE11_BITS) + third_of_1v4(gains.Q2)
    X12 = P12 + 2 * P22_top + (gains.Q2 << (FINE12_BITS - Q2_SHIFT_1V4))
    X22 = P22 + (gains.Q2 << (FINE22_BITS - Q2_SHIFT_1V4))
    # hold as a whole when any word would pass 2^47 - 1
    if (X11 >> FINE11_BITS <= MAX48 and abs(X12 >> FINE12_BITS) <= MAX48
            and X22 >> FINE22_BITS <= MAX48):
        set_covariance_1v4(state, pos_bits(X11, 48 + FINE11_BITS), X12,
                           pos_bits(X22, 48 + FINE22_BITS))


def time_error_predict_1v4(state, gains):
    gains_a2 = ChannelGains(**{**vars(gains), "A2": coefficient_a2(gains.A)})
    return time_error_predict_1v2(state, gains_a2)


def frequency_predict_1v4(state, gains):
    set_fine_frequency(state, sat80(fine_frequency(state) + state.d))
    if state.step & STEP_WAIT:
        return
    step = state.step == STEP_UPDATES - 1
    state.step = (state.step + 1) % STEP_UPDATES
    if step:
        covariance_step_1v4(state, gains)


def estimator_predict_1v4(state, gains, keep):
    time_error = time_error_predict_1v4(state, gains) if keep else (0, 0, 0, 0)
    frequency_predict_1v4(state, gains)
    state.p, state.P00, state.P01, state.P02 = time_error


def frequency_advance_1v4(state, gains, count):
    """count prediction-only or HOLD updates of f, fine, d, step and the block."""
    while count:
        run = count if state.step & STEP_WAIT else min(count, STEP_UPDATES - state.step)
        set_fine_frequency(state, sat80(fine_frequency(state) + run * state.d))
        count -= run
        if state.step & STEP_WAIT:
            continue
        state.step = (state.step + run) % STEP_UPDATES
        if state.step == 0:
            covariance_step_1v4(state, gains)


def kalman_gains_1v4(state, gains):
    """K1 in Q0.23 and K2 in 2^-61 per update (48 bits)."""
    S = max(1, min(state.P11 + gains.R, MAX48))
    z, _, Y = reciprocal(S)
    P11 = wide(state.P11, state.fine11, FINE11_BITS)
    N1 = sat(sat(P11 << (z - 1), 72) >> 48, 24)
    U = sat((wide(state.P12, state.fine12, FINE12_BITS) >> 2) << (z - 1), 72)
    N2H = sat(U >> 48, 24)
    N2L = field_bits(U, 47, 25)
    K1 = sat((N1 * Y) >> 21, 24)
    K2 = sat(((N2H * Y) << 3) + ((N2L * Y) >> 20), 48)
    return K1, K2


def estimator_correct_1v4(state, gains):
    if state.step & STEP_WAIT:
        state.step = (state.step + 1) % STEP_UPDATES
    K1, K2 = kalman_gains_1v4(state, gains)

    v = innovation_1v2(state)
    vH, vL = split48(v)
    set_fine_frequency(state, sat80(fine_frequency(state) + ((K1 * vH) << 25)
                                    + ((K1 * vL) << 2)))
    K2H, K2L = split48(K2)
    set_wide_drift(state, sat_bits(wide_drift(state) + ((K2H * vH) << 35) + ((K2H * vL) << 12)
                                   + ((K2L * vH) << 12) + ((K2L * vL) >> 11), 72))

    P11, P12, P22 = covariance_1v4(state)
    P11H, P11M, P11F = split72(P11)
    P12H, P12M, P12F = split72(P12)
    P22 = pos_bits(P22 - ((K2H * P12H) << 49) - ((K2H * P12M) << 26) - ((K2H * P12F) << 3)
                   - ((K2L * P12H) << 26) - ((K2L * P12M) << 3) - ((K2L * P12F) >> 20),
                   48 + FINE22_BITS)
    # K x R while K1 >= 1/2, (1 - K1) P' below
    if K1 >> 22:
        RH = field_bits(gains.R, 31, 23)
        RL = field_bits(gains.R, 22, 0)
        P11 = pos_bits(((K1 * RH) << 24) + ((K1 * RL) << 1), 48 + FINE11_BITS)
        P12 = sat_bits(((K2H * RH) << 26) + ((K2H * RL) << 3) + ((K2L * RH) << 3)
                       + ((K2L * RL) >> 20), 48 + FINE12_BITS)
    else:
        P11 = pos_bits(P11 - ((K1 * P11H) << 25) - ((K1 * P11M) << 2) - ((K1 * P11F) >> 21),
                       48 + FINE11_BITS)
        P12 = sat_bits(P12 - ((K1 * P12H) << 25) - ((K1 * P12M) << 2) - ((K1 * P12F) >> 21),
                       48 + FINE12_BITS)
    set_covariance_1v4(state, P11, P12, P22)
    state.p = state.P00 = state.P01 = state.P02 = 0


# ----------------------------------------------------------------------------
# Physical scale of the estimator words
# ----------------------------------------------------------------------------

SYS_CLOCK_HZ = 133e6
FW_PER_UNIT = float(1 << 48)


def update_rate(channels):
    return SYS_CLOCK_HZ / (96 * channels + 256)


# fraction bits of f, updates per covariance step, and log2 of the Q2 LSB in
# (FW units per update)^2
SCALES = {
    RELEASE_1V0: (0, 1, 0),
    RELEASE_1V1: (0, 1, 0),
    RELEASE_1V2: (FINE_BITS, STEP_UPDATES, -30),
    RELEASE_1V4: (FINE_BITS, STEP_UPDATES, -30 - Q2_SHIFT_1V4),
    RELEASE_1V5: (FINE_BITS, STEP_UPDATES, -30 - Q2_SHIFT_1V4),
}


@dataclass(frozen=True)
class EstimatorUnits:
    """Words of one release against fractional frequency and seconds."""
    release: str
    channels: int

    @property
    def rate(self):
        return update_rate(self.channels)

    @property
    def fine_bits(self):
        return SCALES[self.release][0]

    @property
    def step_updates(self):
        return SCALES[self.release][1]

    @property
    def q2_lsb(self):
        return 2.0 ** SCALES[self.release][2]

    @property
    def d_lsb(self):
        """One d LSB in fractional frequency per second."""
        return self.rate / FW_PER_UNIT / (1 << self.fine_bits)

    @property
    def step_seconds(self):
        return self.step_updates / self.rate

    def fw(self, fraction):
        return fraction * FW_PER_UNIT

    def frequency(self, state):
        fine = getattr(state, "fine", 0) / 2.0 ** 32 if self.fine_bits else 0.0
        return (state.f + fine) / FW_PER_UNIT

    def drift(self, state):
        fine = getattr(state, "fine_d", 0) / 2.0 ** FINE_D_BITS
        return (state.d + fine) * self.d_lsb

    def d_word(self, drift):
        return round(drift / self.d_lsb)

    def updates(self, seconds):
        return round(seconds * self.rate)

    def q1_word(self, q1):
        """Q1 from the variance of fractional frequency added per second."""
        return round(q1 * self.step_seconds * FW_PER_UNIT ** 2)

    def q2_word(self, q2):
        """Q2 from the variance of drift, (1/s)^2, added per second."""
        per_update = FW_PER_UNIT / self.rate
        return round(q2 * self.step_seconds * per_update ** 2 / self.q2_lsb)

    def r_word(self, sigma):
        """R from the standard deviation of FW as a fractional frequency."""
        return max(1, min(MAX32, round((sigma * FW_PER_UNIT) ** 2)))


# ----------------------------------------------------------------------------
# Frequency-history averager
# ----------------------------------------------------------------------------

def averager_add(state, gains, release=RELEASE_1V0):
    if release == RELEASE_1V5 and state.avg_count >= (1 << gains.AVG_LOG):
        # AVG_LOG was lowered below the count: the interval restarts, with
        # no sample and without this word
        state.AVG_ACC = 0
        state.avg_count = 0
        return
    state.AVG_ACC += state.FW
    state.avg_count += 1
    if state.avg_count < (1 << gains.AVG_LOG):
        return
    sample = sat(state.AVG_ACC >> gains.AVG_LOG, 48)
    old = state.history[state.history_pointer]
    state.history[state.history_pointer] = sample
    state.HSUM += sample - old
    state.history_pointer = (state.history_pointer + 1) % HISTORY_SAMPLES
    state.AVG_ACC = 0
    state.avg_count = 0


def holdover_word(state, gains, source_estimator):
    if source_estimator:
        return clamp(state.f, gains.FWLIM)
    return clamp(state.HSUM >> 7, gains.FWLIM)


def phase_alarm(state, gains):
    return int((abs(state.p) >> 16) > gains.PLIM)


# ----------------------------------------------------------------------------
# Estimator of each release
# ----------------------------------------------------------------------------

UPDATE_TRACK = "track"
UPDATE_PREDICT = "predict"
UPDATE_BUILDOUT = "buildout"
UPDATE_HOLD = "hold"


@dataclass(frozen=True)
class Estimator:
    predict: Callable      # (state, gains, keep): keep the time-error terms
    correct: Callable      # (state, gains), tracking updates only
    alarm: Callable        # (state, gains), HOLD updates only
    alarm_limit: Callable  # (state), least PLIM with the alarm low
    keeps: tuple = (UPDATE_HOLD,)
    clears_on_hold: bool = True


ESTIMATORS = {
    RELEASE_1V0: Estimator(lambda state, gains, hold: estimator_predict(state, gains),
                           estimator_correct, phase_alarm, alarm_limit_1v0),
    RELEASE_1V1: Estimator(estimator_predict_1v1, estimator_correct_1v1, phase_alarm_1v1,
                           alarm_limit_1v1),
    # p is counted from the last observed edge, so it runs on through
    # prediction-only updates and into HOLD.
    RELEASE_1V2: Estimator(estimator_predict_1v2, estimator_correct_1v2, phase_alarm_1v1,
                           alarm_limit_1v1, (UPDATE_HOLD, UPDATE_PREDICT), False),
    RELEASE_1V4: Estimator(estimator_predict_1v4, estimator_correct_1v4, phase_alarm_1v1,
                           alarm_limit_1v1, (UPDATE_HOLD, UPDATE_PREDICT), False),
    RELEASE_1V5: Estimator(estimator_predict_1v4, estimator_correct_1v4, phase_alarm_1v1,
                           alarm_limit_1v1, (UPDATE_HOLD, UPDATE_PREDICT), False),
}


# ----------------------------------------------------------------------------
# One channel update
# ----------------------------------------------------------------------------

def channel_update(state, gains, active, snapshot, source_estimator, release=RELEASE_1V0):
    """Runs one LOCK or HOLD update; returns (kind, word sent)."""
    estimator = ESTIMATORS[release]
    if active is None:
        if state.mode == MODE_LOCK:
            state.mode = MODE_HOLD
            # 1.0 and 1.1 clear p on entry, before this update's prediction
            # (1.1 has stored it as 0 in LOCK already)
            if estimator.clears_on_hold:
                state.p = 0
        estimator.predict(state, gains, True)
        word = holdover_word(state, gains, source_estimator)
        state.FW = word
        state.I = word
        state.phase_alarm = estimator.alarm(state, gains)
        return UPDATE_HOLD, word

    ts, cnt = snapshot
    state.phase_alarm = 0
    if active != state.stored_input or state.mode == MODE_HOLD:
        state.E = ts
        state.fine_E = 0
        state.LASTCNT = cnt
        state.stored_input = active
        state.stored_valid = 1
        state.mode = MODE_LOCK
        estimator.predict(state, gains, False)
        return UPDATE_BUILDOUT, state.FW

    if cnt == state.LASTCNT:
        estimator.predict(state, gains, UPDATE_PREDICT in estimator.keeps)
        return UPDATE_PREDICT, state.FW

    tracking_update(state, gains, ts, cnt, release)
    estimator.predict(state, gains, False)
    estimator.correct(state, gains)
    averager_add(state, gains, release)
    return UPDATE_TRACK, state.FW
