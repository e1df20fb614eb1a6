# ============================================================================
# test_model.py - reference model and slot-table checker tests
# ============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, bus, gen_cases  # noqa: E402
from model.builder import Run, chan_cfg, default_gains  # noqa: E402
from model.engine import IDLE_LIMIT, Engine, MonitorState, monitor_turn  # noqa: E402
from model.reference import reference_edges  # noqa: E402
from model.scenario import ONE, SEGMENT_CONTINUE, SEGMENT_START, SEGMENT_STOP, Segment  # noqa: E402


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def test_sat_and_clamp():
    assert arith.sat(1 << 30, 24) == (1 << 23) - 1
    assert arith.sat(-(1 << 30), 24) == -(1 << 23)
    assert arith.clamp(500, 100) == 100
    assert arith.clamp(-500, 100) == -100
    assert arith.signed((1 << 48) - 1, 48) == -1
    assert -5 >> 1 == -3


# ----------------------------------------------------------------------------
# Tracking update
# ----------------------------------------------------------------------------

def test_corrected_period():
    # PN = 2^24 gives PH = 2 and PL = 0; fw16 = 1024 adds (2 * 1024) >>> 9 = 4
    assert arith.corrected_period(1 << 24, 1024 << 16) == (1 << 24) + 4
    # PL term: PN = 2^22, fw16 = 2^20 adds (2^22 * 2^20) >>> 32 = 1024
    assert arith.corrected_period(1 << 22, 1 << 36) == (1 << 22) + 1024
    # negative offset rounds toward minus infinity
    assert arith.corrected_period(1 << 24, -(1 << 16)) == (1 << 24) - 1


def test_tracking_update_by_hand():
    gains = arith.ChannelGains(KP=1000, KI=10, PN=851, FWLIM=1 << 40, ILIM=1 << 40)
    state = arith.ChannelState(E=1000, LASTCNT=7, I=50, FW=0, mode=arith.MODE_LOCK)
    e = arith.tracking_update(state, gains, ts=1000 + 2 * 851 + 5, cnt=9)
    assert e == 5
    assert state.I == 50 + 10 * 5
    assert state.FW == state.I + 1000 * 5
    assert state.E == 1000 + 2 * 851
    assert state.LASTCNT == 9


def test_tracking_wraps_and_saturates():
    gains = arith.ChannelGains(KP=1, KI=1, PN=851, FWLIM=100, ILIM=50)
    state = arith.ChannelState(E=(1 << 48) - 10, LASTCNT=0xFFFF, mode=arith.MODE_LOCK)
    # one edge across the wrap of both the count and the timestamp
    e = arith.tracking_update(state, gains, ts=841 + (1 << 30), cnt=0)
    assert e == (1 << 23) - 1
    assert state.I == 50
    assert state.FW == 100
    assert state.E == 841


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

def test_reciprocal_converges():
    for S in (1, 3, 1 << 20, (1 << 40) + 12345, (1 << 47) - 1):
        z, Sn, Y = arith.reciprocal(S)
        assert 1 << 22 <= Sn < 1 << 23
        assert abs(Y - (1 << 44) / Sn) <= 2


def test_reciprocal_by_hand():
    # S = 2^40: z = 7, Sn = 2^22 (0.5), seed 6111432 - 2^21, result 2.0 in Q2.21
    z, Sn, Y = arith.reciprocal(1 << 40)
    assert (z, Sn) == (7, 1 << 22)
    assert abs(Y - (1 << 22)) <= 1


def test_prediction_by_hand():
    gains = arith.ChannelGains(A=1 << 16, A2=1 << 16, Q0=5, Q1=6, Q2=7)
    state = arith.ChannelState(p=0, f=3 << 16, d=2, P00=0, P01=1 << 24, P02=0,
                               P11=1 << 24, P12=0, P22=0)
    arith.estimator_predict(state, gains)
    assert state.p == (1 << 16) * 3
    assert state.f == (3 << 16) + 2
    assert state.d == 2
    assert state.P00 == ((1 << 16) << 9) + ((1 << 16) << 8) + 5
    assert state.P01 == (1 << 24) + ((1 << 16) << 8)
    assert state.P11 == (1 << 24) + 6
    assert state.P22 == 7


def test_correction_moves_toward_measurement():
    gains = arith.ChannelGains(R=1 << 20)
    state = arith.ChannelState(FW=1000, f=0, P11=1 << 40)
    arith.estimator_correct(state, gains)
    # K1 close to 1: f takes nearly all of the innovation
    assert 990 <= state.f <= 1000
    assert state.P11 < 1 << 30


# ----------------------------------------------------------------------------
# Averager, holdover and monitor
# ----------------------------------------------------------------------------

def test_averager_and_holdover_word():
    gains = arith.ChannelGains(AVG_LOG=1, FWLIM=1 << 40)
    state = arith.ChannelState()
    state.FW = 300
    arith.averager_add(state, gains)
    assert state.HSUM == 0 and state.avg_count == 1
    state.FW = 101
    arith.averager_add(state, gains)
    assert state.history[0] == 200 and state.HSUM == 200 and state.history_pointer == 1
    assert arith.holdover_word(state, gains, 0) == 1
    state.f = -(1 << 45)
    gains.FWLIM = 1 << 44
    assert arith.holdover_word(state, gains, 1) == -(1 << 44)


def test_monitor_turns():
    state = MonitorState()
    assert not monitor_turn(state, 1000, 5, 851, 2, 2, 3)
    assert monitor_turn(state, 1000 + 10 * 300, 15, 300, 2, 2, 3)
    assert state.qualified == 0
    monitor_turn(state, 4000 + 10 * 851, 25, 851, 2, 2, 3)
    monitor_turn(state, 4000 + 20 * 851 + 20, 35, 851, 2, 2, 3)
    assert state.good == 2 and state.qualified == 1
    for _ in range(3):
        monitor_turn(state, 4000 + 20 * 851 + 20, 35, 851, 2, 2, 3)
    assert state.qualified == 1
    monitor_turn(state, 4000 + 20 * 851 + 20, 35, 851, 2, 2, 3)
    assert state.qualified == 0 and state.good == 0


def qualified_monitor(timeout):
    state = MonitorState()
    monitor_turn(state, 1000, 5, 851, 4, 1, timeout)
    monitor_turn(state, 1851, 6, 851, 4, 1, timeout)
    assert state.qualified == 1
    return state


def test_monitor_timeout_past_16_bits():
    timeout = (1 << 16) + 4
    state = qualified_monitor(timeout)
    for _ in range(timeout):
        monitor_turn(state, 1851, 6, 851, 4, 1, timeout)
    assert state.idle == timeout and state.qualified == 1
    monitor_turn(state, 1851, 6, 851, 4, 1, timeout)
    assert state.qualified == 0


def test_monitor_idle_count_saturates():
    for timeout, qualified in ((IDLE_LIMIT, 1), (IDLE_LIMIT - 1, 0)):
        state = qualified_monitor(timeout)
        state.idle = IDLE_LIMIT - 2
        for _ in range(4):
            monitor_turn(state, 1851, 6, 851, 4, 1, timeout)
        assert state.idle == IDLE_LIMIT
        assert state.qualified == qualified


def slow_input_run(timeout):
    run = Run("unit", "slow input")
    pn = gen_cases.nominal_fine(50000.0, 1)
    run.configure({}, {2: (pn, 1 + pn // 5000, 1, timeout)})
    enable = run.set_inputs(0x4)
    run.slow_reference(2, run.at(run.frame_of(enable.cycle), 300), 50000.0)
    run.end(run.frame_of(run.cursor) + 30)
    engine = Engine(run.scenario)
    engine.run()
    return [value for _, _, value in engine.qualified.changes]


@pytest.mark.parametrize("timeout, stays", [
    (3, False),
    ((1 << 16) + 3, True),
    ((1 << 23) + 3, True),
    ((1 << 24) + 3, False),        # bit 24 falls outside the 32-bit word
])
def test_timeout_field_is_bits_31_to_8(timeout, stays):
    # an edge every six and a half frames
    changes = slow_input_run(timeout)
    assert changes[0] == 0x4
    assert (changes == [0x4]) == stays


# ----------------------------------------------------------------------------
# References and the whole engine
# ----------------------------------------------------------------------------

def test_reference_segments():
    segments = [Segment(0, SEGMENT_START, 100 * ONE, 500 * ONE + ONE // 2),
                Segment(0, SEGMENT_CONTINUE, 1200 * ONE, 600 * ONE, 0, 7 * ONE),
                Segment(0, SEGMENT_STOP, 2500 * ONE),
                Segment(0, SEGMENT_START, 5000 * ONE, 400 * ONE)]
    edges = reference_edges(segments, 6000)
    assert edges == [100, 600, 1101, 1608, 2208, 5000, 5400, 5800]


def one_channel_run():
    run = Run("unit", "one channel")
    run.reference(0, 20, 100.0)
    pn = 851
    run.configure({0: default_gains(pn)}, {0: (pn, 4, 1, 4)})
    run.set_inputs(0x1)
    run.set_channel(0, chan_cfg(primary=0))
    run.end(run.frame_of(run.cursor) + 8)
    return run


def test_first_output_is_nominal_after_init():
    run = one_channel_run()
    result = Engine(run.scenario).run()
    first = result.updates[0]
    assert first.word == 0 and first.kind == "buildout"
    enable = [op for op in run.scenario.axi if op.addr == bus.ADDR_CHAN][0]
    # two INIT updates send nothing
    assert first.cycle - 96 >= enable.cycle + 2 * run.frame
    assert {update.kind for update in result.updates[1:]} == {"track"}


FAULT_SAMPLED_ENABLE = ("up to release 1.4 the model compares the enables of two successive "
                        "samples alone, finds both set and tracks on")


@pytest.mark.parametrize("release", [
    pytest.param(arith.RELEASE_1V4, marks=pytest.mark.xfail(strict=True, reason=FAULT_SAMPLED_ENABLE)),
    arith.RELEASE_1V5])
def test_enable_cleared_between_samples_starts_init(release):
    run = one_channel_run()
    frame = run.frame_of(run.cursor) + 4
    run.write(bus.ADDR_CHAN, 0, at=run.slot(frame, 0, 300), note="CHAN_CFG[0] off")
    enable = run.write(bus.ADDR_CHAN, chan_cfg(primary=0), at=run.slot(frame, 0, 400),
                       note="CHAN_CFG[0] on")
    run.end(frame + 6)
    result = Engine(run.scenario, release).run()
    later = [update for update in result.updates if update.cycle > enable.cycle]
    assert later[0].kind == "buildout" and later[0].word == 0
    assert later[0].cycle - 96 == run.slot(frame + 3, 0)


@pytest.mark.parametrize("release", arith.RELEASES)
def test_committed_cases_match_generator(tmp_path, release):
    runs = gen_cases.runs_of(release)
    assert gen_cases.generate(runs, str(tmp_path), quiet=True, release=release) == 0
    folder = os.path.join(ROOT, gen_cases.RELEASE_CASES[release])
    names = os.listdir(tmp_path)
    assert len(names) == 2 * len(runs)
    for name in names:
        with open(os.path.join(tmp_path, name)) as fresh:
            with open(os.path.join(folder, name)) as committed:
                assert fresh.read() == committed.read(), name


# ----------------------------------------------------------------------------
# Slot-table checker
# ----------------------------------------------------------------------------

def check_slots(path):
    return subprocess.run([sys.executable, "-m", "model.check_slots", path], cwd=ROOT,
                          capture_output=True, text=True)


def test_slot_table_of_the_design_passes():
    result = check_slots("model/slot_table.csv")
    assert result.returncode == 0, result.stdout
    assert "products: 37 (mult0 20, mult1 17)" in result.stdout
    assert "longest dependent chain: 59 cycles" in result.stdout


def test_small_slot_table_passes():
    result = check_slots("tests/cases/slot_table_small.csv")
    assert result.returncode == 0, result.stdout
    assert "longest dependent chain: 19 cycles, 3 steps of 8" in result.stdout


def test_broken_slot_table_fails():
    result = check_slots("tests/cases/slot_table_bad.csv")
    assert result.returncode == 1
    assert "two operations in cycle" in result.stdout
    assert "usable from cycle" in result.stdout
    assert "outside cycles 0 to 15" in result.stdout


def test_crowded_slot_table_fails():
    result = check_slots("tests/cases/slot_table_crowded.csv")
    assert result.returncode == 1
    assert "cycle 20 has 3 sums on 2 accumulators" in result.stdout
    assert "product A_P12H is neither summed on arrival nor held" in result.stdout
    assert "F_HI reads K1_VH" in result.stdout


@pytest.mark.parametrize("case, messages", [
    ("four_addends", ["Z01 sums 4 addends, at most 3",
                      "Z01 takes 2 addends other than products, at most 1"]),
    ("running_sums", ["D keeps X12 in acc0, whose running sum is X11C",
                      "P12p reads X12 from acc1 in cycle 16"]),
    ("held_product", ["F_HI reads K1_VH, a product that reaches the accumulators in cycle 58"]),
    ("overwritten", ["Z01 reads Z01A from period in cycle 17, which holds another value"]),
    ("long_chain", ["longest dependent chain 98 cycles, more than the slot's 96"]),
])
def test_slot_table_case_fails(case, messages):
    result = check_slots("tests/cases/slot_table_%s.csv" % case)
    assert result.returncode == 1
    for message in messages:
        assert message in result.stdout


@pytest.mark.parametrize("line, message", [
    ("9,acc1,add,X,,,,X,\n9,acc1,add,Y,,,,Y,", "cycle 9 has 3 sums"),
    ("9,acc1,add,X,KP KI E I,,,X,", "X sums 4 addends"),
    ("12,mult0,mul,Q,KP KI,,,,\n15,acc0,add,X,KP KI Q,,,X,",
     "X takes 2 addends other than products, at most 1"),
    ("6,mult0,mul,Q,KP KI,,,,\n9,acc1,add,X,PHfw Q,,,X,", "X takes 2 products of mult0"),
    ("11,acc0,add,X,KP,,,Y,", "X keeps Y in acc0, whose running sum is Pc"),
    ("16,acc0,add,X,KP,,,,", "X names no running sum"),
    ("16,acc0,add,X,KP,,,Ep,", "X keeps the running sum and names no register"),
    ("16,norm,norm,X,e,,,X,", "X is no accumulation"),
    ("16,acc1,add,X,Pc@acc0,,,X,", "X reads Pc from acc0 in cycle 16, whose running sum is Ep"),
    ("16,acc1,add,X,e@acc2,,,X,", "acc2 is no accumulator"),
    ("11,acc1,add,Y,KP,,,Y,\n16,acc0,add,X,Y,,,X,", "X reads Y, which no register holds"),
    ("15,acc0,add,X,E,,,X,", "X reads E from edge_time in cycle 15, which holds another"),
    ("11,mult0,mul,X,m Pc,,,,", "product X is neither summed on arrival"),
    ("16,acc0,add,X,mCH,,,X,", "X reads mCH, a product that reaches the accumulators in cycle 13"),
    ("14,acc0,add,X,KP,e,,X,", "e used in cycle 14 but usable from cycle 15"),
    ("3,mult0,read,X,,,,,", "cannot do a read"),
    ("120,acc0,add,X,,,,X,", "outside the slot"),
    ("20,u_gains,read,X,,,,,", "outside cycles 0 to 15"),
    ("x,acc0,add,X,,,,X,", "not a number"),
    ("5,acc0,add,X,nothing,,,X,", "neither a result"),
    ("16,acc0,add,X,KP", "expected 9 columns"),
    ("23,u_estimator,write,X,Ep,,,,word 16", "outside the channel's 16 words"),
    ("23,u_chan_state,read,X,,,,,word 3\n24,u_chan_state,read,Y,,,,,word 3", "word 3 read again"),
])
def test_checker_rules(tmp_path, line, message):
    path = tmp_path / "table.csv"
    with open(os.path.join(ROOT, "tests", "cases", "slot_table_small.csv")) as handle:
        path.write_text(handle.read() + line + "\n")
    result = check_slots(str(path))
    assert result.returncode == 1
    assert message in result.stdout
