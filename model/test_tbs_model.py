import random
from fractions import Fraction

import numpy as np
import pytest

from model import tbs_arith as arith
from model.cases import RUNS, check_greedy, wide_taps
from model.tbs_model import (FRAME_ERROR, POSITION, SPEED, ChannelTrace, Framer, commit_waits, resolve_lane,
                             run_channel)
from model.tbs_model import Settings


def reference_position(ab, ac):
    exact = Fraction(1 << 16) * (Fraction(ab, ac) - Fraction(1, 2))
    magnitude = int(abs(exact) + Fraction(1, 2))
    return magnitude if exact >= 0 else -magnitude


# ROUNDING AND SATURATION

def test_ties_round_away_from_zero():
    assert arith.position(65537, 131072) == (1, 0)
    assert arith.position(65535, 131072) == (-1, 0)
    assert arith.position(65539, 131072) == (2, 0)
    assert arith.position(65533, 131072) == (-2, 0)
    assert arith.position(65538, 131072) == (1, 0)


def test_position_matches_exact_rounding():
    rng = random.Random(1)
    for _ in range(2000):
        ac = rng.randrange(1 << 10, 1 << 30)
        ab = rng.randrange(0, ac)
        p, saturated = arith.position(ab, ac)
        assert p == max(-32768, min(32767, reference_position(ab, ac)))
        assert saturated == int(reference_position(ab, ac) > 32767)


def test_position_limits():
    assert arith.position(131072, 131072) == (32767, 1)
    assert arith.position(0, 131072) == (-32768, 0)
    assert arith.position(131071, 131072) == (32767, 1)
    assert arith.position(131068, 131072) == (32766, 0)


def test_speed_limits():
    assert arith.speed(0xFFFFFFFF, 61440) == (65535, 1)
    assert arith.speed(65535 * 1000, 1000) == (65535, 0)
    assert arith.speed(65536 * 1000, 1000) == (65535, 1)
    assert arith.speed(0, 1000) == (0, 0)


# PEAKS

def test_flat_tops_take_the_last_sample():
    assert not arith.is_peak(900, 1000, 1000, 500)
    assert arith.is_peak(1000, 1000, 500, 500)
    assert arith.interpolate(1000, 1000, 500) == 0
    assert arith.is_peak(1000, 1000, 900, 500)
    assert arith.interpolate(1000, 1000, 900) == 0
    assert arith.interpolate(-1280, 1270, 1260) == 255
    assert arith.interpolate(500, 1000, 500) == 128


def channel_with_identity_filter(samples, threshold=600):
    taps = 12
    edges = np.arange(1, len(samples) + 1)
    settings = Settings(1, threshold, 3, 0, (10,) + (0,) * (taps - 1))
    return run_channel(0, edges, np.array(samples, dtype=np.int64), [(0, settings, 1)], taps)


@pytest.mark.parametrize("top, fraction", [((90, 100, 100, 50), 0), ((50, 100, 100, 90), 0),
                                           ((50, 100, 50, 0), 128)])
def test_flat_top_records(top, fraction):
    samples = [0] * 20
    samples[9:13] = top
    trace = channel_with_identity_filter(samples)
    assert len(trace.writes) == 1
    record = trace.writes[0][1]
    peak = 11 if fraction == 0 else 10
    time = arith.peak_time(peak, fraction)
    assert record >> 24 == time >> 8
    assert (record >> 16) & 0xFF == time & 0xFF
    assert (record >> 5) & 0x7FF == 1000 >> 6
    assert record & 0x1F == 31


def test_filter_uses_the_coefficients_of_each_product():
    rng = random.Random(2)
    x = np.array([rng.randrange(-128, 128) for _ in range(60)])
    rows = np.array([[rng.randrange(-32, 32) for _ in range(12)] for _ in range(60)])
    y = arith.filter_outputs(x, rows)
    for n in range(60):
        assert y[n] == sum(rows[n - t][t] * x[n - t] for t in range(12) if n - t >= 0)


# FRAMES

def feed_frame(framer, times, gap=1000, k=0):
    for number, time in enumerate(times):
        framer.peak(time & arith.MASK32, gap, k, number)


def frame_times(spacing, burst_gap, origin):
    # a C and a D burst to lock, then A, B and C
    times = []
    lead = [origin + spacing * i for i in range(4)]
    lead += [lead[-1] + burst_gap + spacing * i for i in range(4)]
    a = [lead[-1] + burst_gap + spacing * i for i in range(5)]
    b = [a[-1] + burst_gap + spacing * i for i in range(5)]
    c = [b[-1] + burst_gap + spacing * i for i in range(4)]
    for sample in lead + a + b + c:
        times.append(256 * sample)
    return times


def test_slow_tape_frame_needs_thirty_bits():
    trace = ChannelTrace()
    framer = Framer(0, trace)
    feed_frame(framer, frame_times(8000, 48000, 1500), gap=20000, k=163840000 * 25 + 12345)
    assert framer.intervals == (81920000, 163840000)
    assert 163840000 > (1 << 27)
    words = {kind: word for _, kind, word, _ in trace.due}
    assert (words[POSITION] >> 24) & 0xFFFF == 0
    assert (words[SPEED] >> 24) & 0xFFFF == 25


def test_doubling_the_speed_doubles_s():
    speeds = []
    for spacing, burst_gap in ((10, 24), (5, 12)):
        trace = ChannelTrace()
        framer = Framer(0, trace)
        feed_frame(framer, frame_times(spacing, burst_gap, 1500), gap=11 if spacing == 10 else 7,
                   k=131072 * 1000)
        speeds.append([(word >> 24) & 0xFFFF for _, kind, word, _ in trace.due if kind == SPEED][0])
    assert speeds[1] == 2 * speeds[0]


def test_bad_count_in_a_is_a_frame_error():
    trace = ChannelTrace()
    framer = Framer(2, trace)
    times = [256 * s for s in (0, 10, 20, 30, 100, 110, 120, 130, 200, 210, 220, 230, 300)]
    feed_frame(framer, times, gap=40)
    errors = [word for _, kind, word, _ in trace.due if kind == FRAME_ERROR]
    assert errors == [arith.frame_error_word(2, 0, arith.CAUSE_BURST)]
    assert framer.state == arith.HUNT


# COMMITS

def test_register_pulses_reach_a_wide_span():
    # the registers run must drive bit 16 of a + b on every channel
    case = RUNS["registers"](8).case()
    for channel in range(4):
        x = case.samples[case.valid[:, channel], channel]
        coeffs = np.array([arith.to_signed(value, 6) for value in wide_taps(channel)])
        y = arith.filter_outputs(x, np.tile(coeffs, (len(x), 1)))
        spans = [2 * y[n] - y[n - 1] - y[n + 1] for n in range(1, len(y) - 1)
                 if arith.is_peak(y[n - 1], y[n], y[n + 1], 2000)]
        assert sum(1 for span in spans if span >> 16 == 1) >= 3


def test_commit_wrap_rule():
    assert commit_waits(0x000100, 0xFFFFF0)
    assert (0x000100 - 0xFFFFF0) % (1 << 24) == 272
    assert commit_waits(0x1000 + (1 << 23) - 1, 0x1000)
    assert not commit_waits(0x1000 + (1 << 23), 0x1000)
    assert not commit_waits(0xFFFFF0, 0x000100)


# LPOS

def test_viterbi_decodes_a_clean_sequence():
    rng = random.Random(3)
    bits = [rng.randrange(2) for _ in range(200)]
    decoder = arith.Viterbi()
    decided = []
    for code_a, code_b in arith.lpos_encode(bits):
        decoder.step(100 if code_a else -100, 100 if code_b else -100)
        if decoder.frames >= 16:
            decided.append(decoder.window & 1)
    assert decided == bits[:len(decided)]


def test_lpos_word_is_reported_on_sync():
    from model.stimulus import lpos_words
    words = lpos_words(77, 3)
    bits = [(word >> (35 - b)) & 1 for word in words for b in range(36)]
    decoder = arith.Viterbi()
    reported = []
    for code_a, code_b in arith.lpos_encode(bits + [0] * 16):
        word = decoder.step(90 if code_a else -90, 90 if code_b else -90)
        if word is not None:
            reported.append(word)
    assert reported == words


# LANES AND EXPECTATIONS

def test_lane_priority_and_holding():
    due = [(100, FRAME_ERROR, 1, 92), (100, SPEED, 2, 74), (101, FRAME_ERROR, 3, 93)]
    written, dropped = resolve_lane(due)
    assert [(edge, kind) for edge, kind, _, _ in written] == [(100, SPEED), (101, FRAME_ERROR)]
    assert dropped == [101]


def test_greedy_check_fails_on_a_bad_list():
    with pytest.raises(SystemExit):
        check_greedy("bad", [(3, 5, 0), (0, 5, 0)], False)
    check_greedy("good", [(3, 5, 0), (0, 6, 0)], False)


# RELEASES

def test_release_latencies():
    from model import tbs_model
    try:
        tbs_model.use_release("1.1")
        assert tbs_model.LATENCY[POSITION] == 18 and tbs_model.LATENCY[SPEED] == 27
    finally:
        tbs_model.use_release("1.0")
    assert tbs_model.LATENCY[POSITION] == 19 and tbs_model.LATENCY[SPEED] == 28
