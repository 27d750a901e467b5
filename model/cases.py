import argparse
import dataclasses
import os
import sys

from model import stimulus as st
from model.stimulus import (Builder, Geometry, apply_word, channel_address, commit_word, history_word,
                            read_word, shape_words, write_word)
from model import tbs_model as model
from model.tbs_model import TAPS_DEFAULT, Op, Simulation, simulate

RUNS = {}


def run(function):
    RUNS[function.__name__] = function
    return function


def read_channel(builder, at, channel, offsets):
    for offset in offsets:
        builder.send(at, read_word(channel_address(channel, offset)))


COUNTER_OFFSETS = (0x21, 0x22, 0x23, 0x24, 0x25, 0x26)


def stream_lines(builder, channels, first, stop):
    for channel in channels:
        builder.valid[first:stop, channel] = True


# WORKLOAD

@run
def workload(taps):
    cycles = 20000
    builder = Builder("workload", cycles + 400, seed=1, taps=taps)
    builder.workload = True
    stream_lines(builder, range(4), 0, cycles)
    shape = st.matched_taps()
    geometries = [Geometry(spacing=10, ac=140, amplitude=100),
                  Geometry(spacing=9, ac=130, amplitude=90, position_period=31, position_swing=12),
                  Geometry(spacing=10, ac=150, amplitude=110, position_period=17),
                  Geometry(spacing=11, ac=145, amplitude=85, shift=2.5, position_swing=8)]
    for channel, geometry in enumerate(geometries):
        stream = builder.stream(channel)
        _, coded = st.lpos_bits(100 + 1000 * channel, 3, skip=31 + channel)
        start = 1100 + 13.3 * channel
        t0 = st.lead_in(stream, start, geometry)
        count = int((cycles - t0 - 200) // (2 * geometry.ac))
        st.frames(stream, t0, count, geometry, coded)

    builder.send_all(1, shape_words(1, shape))
    for channel, geometry in enumerate(geometries):
        k = 10000 * 4 * 256 * int(geometry.ac)
        builder.configure(1, channel, 1, threshold=3000, gap=geometry.gap(), k=k, index=1000)

    builder.pause(cycles + 50)
    for channel in range(4):
        read_channel(builder, cycles + 50, channel, (0x23, 0x24, 0x22))
    for channel in range(4):
        read_channel(builder, cycles + 50, channel, (0x21,))
    builder.drain_point()
    return builder


# REGISTERS

ALL_OFFSETS = (0x00, 0x01, 0x02, 0x03) + tuple(range(0x10, 0x20)) + tuple(range(0x20, 0x27)) \
    + tuple(range(0x28, 0x2D))


def wide_taps(channel):
    # large coefficients of alternating sign, none below 26 in size
    return [(31 - (t + channel) % 6) * (1 if t % 2 == 0 else -1) & 0x3F for t in range(8)]


@run
def registers(taps):
    builder = Builder("registers", 14500, seed=2, taps=taps)

    # reset values
    for address in range(5):
        builder.send(1, read_word(address))
    for channel in range(4):
        read_channel(builder, 1, channel, ALL_OFFSETS)

    # scratch and read-only registers
    at = 600
    builder.send_all(at, [write_word(0x0004, 0xDEADBEEF), read_word(0x0004),
                          write_word(0x0004, 0x12345678), read_word(0x0004)])
    for address in (0x0000, 0x0001, 0x0002, 0x0003, channel_address(0, 0x21), channel_address(1, 0x2B),
                    channel_address(2, 0x26), channel_address(3, 0x2C)):
        builder.send_all(at, [write_word(address, 0xA5A5A5A5), read_word(address)])

    # shadow registers keep only their own bits
    builder.send_all(at, [write_word(channel_address(0, 0x00), 0xFFFFFFFE), read_word(channel_address(0, 0x00)),
                          write_word(channel_address(0, 0x00), 0x00000003), read_word(channel_address(0, 0x00)),
                          write_word(channel_address(1, 0x01), 0x00012345), read_word(channel_address(1, 0x01)),
                          write_word(channel_address(2, 0x02), 0xFFFF8001), read_word(channel_address(2, 0x02)),
                          write_word(channel_address(3, 0x03), 0xFEDCBA98), read_word(channel_address(3, 0x03))])
    for tap in range(16):
        value = [0x3B, 0x1F, 0x20, 0xFFFFFFC1][tap % 4]
        builder.send_all(at, [write_word(channel_address(tap % 4, 0x10 + tap), value),
                              read_word(channel_address(tap % 4, 0x10 + tap))])

    # unmapped addresses
    for address in (0x0005, 0x00FF, 0x0100 + 0x04, 0x0100 + 0x27, 0x0200 + 0x2D, 0x04FF, 0x0500, 0xFFFF):
        builder.send_all(at, [write_word(address, 0xFFFFFFFF), read_word(address)])

    # malformed words and packets
    at = 1200
    builder.send_all(at, [st.header(0x00), st.header(0x07, 0x1234), st.header(0x3F),
                          (0 << 62) | 0x123456789, (3 << 62) | 0x42, st.payload(0x55),
                          history_word(0, 0, 0), history_word(1, 10, 257),
                          read_word(0x0002), read_word(0x0003)])

    # truncated shape loads, the second with no payload at all
    builder.send_all(at, shape_words(5, list(range(-8, 8))))
    load = shape_words(5, st.matched_taps())
    builder.send_all(at, [load[0], load[1], read_word(0x0003), read_word(0x0002)])
    builder.send_all(at, [load[0], apply_word(0, 5), read_word(0x0003)])
    read_channel(builder, at, 0, range(0x10, 0x20))
    builder.send_all(at, [read_word(0x0002), read_word(0x0003)])

    # every channel's shadow registers, written in both channel orders
    shadow_offsets = (0x00, 0x01, 0x02, 0x03) + tuple(range(0x10, 0x10 + 8))
    first_pass = {c: [c % 2, 0x0F00 + 0x111 * c, 0x0E00 + 0x22 * c, 0x0D000000 + 0x10101 * c]
                  + [(5 * c + t + 1) & 0x3F for t in range(8)] for c in range(4)}
    second_pass = {c: [1, 2000 + 7 * c, 4 + c, 0x1234567 * (c + 1)] + wide_taps(c) for c in range(4)}
    for values, order in ((first_pass, range(4)), (second_pass, range(3, -1, -1))):
        for channel in order:
            builder.send_all(4400, [write_word(channel_address(channel, offset), value)
                                    for offset, value in zip(shadow_offsets, values[channel])])
        for channel in order:
            read_channel(builder, 4400, channel, shadow_offsets)

    # A few zero samples first, so each commit below names an index up to 7
    # samples ahead with bit 3 set, which would land late if that bit were lost.
    counts = (5, 3, 7, 10)
    targets = (8, 9, 12, 14)
    for channel in range(4):
        builder.valid[1700 + 20 * channel:1700 + 20 * channel + counts[channel], channel] = True
        assert 0 < targets[channel] - counts[channel] < 8 and targets[channel] & 8

    # rejects of every kind while the commit waits, each read and cleared
    at = 8000
    for channel in range(4):
        status = channel_address(channel, 0x20)
        clear = [write_word(status, 0x4), read_word(status)]
        builder.send_all(at, [commit_word(channel, targets[channel]), read_word(status),
                              write_word(channel_address(channel, 0x01), 1), read_word(status)] + clear
                         + [apply_word(channel, 5), read_word(status)] + clear
                         + [commit_word(channel, 0), read_word(status)] + clear
                         + [read_word(channel_address(channel, 0x2C)), read_word(channel_address(channel, 0x01))])

    # Sharp alternating pulses through the coefficients written above give
    # a + b from 2^16 up to nearly 2^17 in the peak fraction.
    window = 9500
    for channel in range(4):
        start = window + 30 * channel
        builder.valid[start:start + 50, channel] = True

    # disabled again before the counter section, then the records read back
    at = 10000
    for channel in range(4):
        builder.send_all(at, [write_word(channel_address(channel, 0x00), 0),
                              commit_word(channel, counts[channel] + 50)])
    for channel in range(4):
        builder.send(at, history_word(channel, 0, 24))
        read_channel(builder, at, channel, (0x20, 0x25, 0x2C))

    # sample counters with channels disabled
    builder.valid[12000:13000, 0] = True
    builder.valid[12000:13000:2, 1] = True
    builder.valid[12100:12200, 2] = True
    builder.valid[12500:12501, 3] = True

    # pulses in the window, from the landing sample on
    for channel in range(4):
        stream = builder.stream(channel, noise=0)
        position = counts[channel] + 6
        for step in range(18):
            magnitude = builder.rng.randint(80, 127)
            stream.signal[position + step] = magnitude if step % 2 == 0 else -magnitude
    builder.pause(13500)
    for channel in range(4):
        read_channel(builder, 13500, channel, COUNTER_OFFSETS + (0x20,))
    builder.drain_point()
    return builder


# COMMITS

def commits_setup(builder, channels, geometries, shape_index):
    for channel in channels:
        geometry = geometries[channel]
        k = 10000 * 4 * 256 * int(geometry.ac)
        builder.configure(1, channel, shape_index, threshold=3000, gap=geometry.gap(), k=k, index=1000)


@run
def commits(taps):
    lines = 16000
    builder = Builder("commits", lines, seed=3, taps=taps)
    stream_lines(builder, range(4), 0, 11000)
    builder.valid[4000:4600, 1] = False
    stream_lines(builder, (3,), 0, 9000)
    builder.valid[9000:16000, 3] = False
    builder.valid[11500:11510, 3] = True
    builder.valid[13500:13510, 3] = True

    geometries = [Geometry(spacing=10, ac=140), Geometry(spacing=9, ac=130, position_period=29),
                  Geometry(spacing=10, ac=150, amplitude=110), Geometry(spacing=11, ac=145, amplitude=85)]
    for channel, geometry in enumerate(geometries):
        stream = builder.stream(channel)
        _, coded = st.lpos_bits(500 + 100 * channel, 2, skip=20)
        t0 = st.lead_in(stream, 1100 + 7.7 * channel, geometry)
        count = int((len(stream.signal) - t0 - 300) // (2 * geometry.ac))
        st.frames(stream, t0, count, geometry, coded)

    first = st.matched_taps()
    second = st.matched_taps(scale=24)
    # tap 8 comes from the upper shape SRAM, so the second shape gives it a value
    second = [second[0], second[1] + 2] + second[2:7] + [second[7] - 3, 4]
    builder.send_all(1, shape_words(1, first) + shape_words(2, second))
    commits_setup(builder, range(4), geometries, 1)

    # mid-stream commits on every channel, landing inside C bursts and between bursts
    landings = [3003, 3517, 5201, 4388]
    for channel, index in enumerate(landings):
        geometry = geometries[channel]
        at = index - 1500 if channel != 1 else 2000
        builder.send_all(at, [apply_word(channel, 2),
                              write_word(channel_address(channel, 0x01), 2400 + 150 * channel),
                              write_word(channel_address(channel, 0x03), 9000 * 4 * 256 * int(geometry.ac)),
                              commit_word(channel, index)])
        builder.send(at + 300, read_word(channel_address(channel, 0x20)))
        builder.send(at + 300, read_word(channel_address(channel, 0x2C)))
        builder.send(at + 300, read_word(channel_address(channel, 0x29)))

    # late commit on channel 1 while its valid is held low
    builder.send_all(4200, [write_word(channel_address(1, 0x01), 2800), commit_word(1, 1000),
                            read_word(channel_address(1, 0x20)), read_word(channel_address(1, 0x2C))])
    builder.send(4800, read_word(channel_address(1, 0x20)))
    builder.send(4800, read_word(channel_address(1, 0x29)))

    # channel 3: 2^23 samples ahead is late, 2^23 - 1 ahead waits
    count3 = 9000
    builder.send_all(10000, [commit_word(3, count3 + (1 << 23)), read_word(channel_address(3, 0x20)),
                             read_word(channel_address(3, 0x2C))])
    builder.send_all(12000, [read_word(channel_address(3, 0x20)), write_word(channel_address(3, 0x20), 0x2),
                             read_word(channel_address(3, 0x20))])
    count3 += 10
    builder.send_all(12500, [commit_word(3, count3 + (1 << 23) - 1), read_word(channel_address(3, 0x20)),
                             read_word(channel_address(3, 0x2C))])
    builder.send_all(13000, [write_word(channel_address(3, 0x01), 1234), read_word(channel_address(3, 0x20)),
                             read_word(channel_address(3, 0x01))])
    builder.send_all(13100, [write_word(channel_address(3, 0x20), 0x4), read_word(channel_address(3, 0x20)),
                             apply_word(3, 1), read_word(channel_address(3, 0x20)),
                             read_word(channel_address(3, 0x10))])
    builder.send_all(13200, [write_word(channel_address(3, 0x20), 0x4), commit_word(3, count3 + 5),
                             read_word(channel_address(3, 0x20)), read_word(channel_address(3, 0x2C))])

    builder.pause(14500)
    for channel in range(4):
        read_channel(builder, 14500, channel, COUNTER_OFFSETS + (0x20, 0x28, 0x29, 0x2A, 0x2B, 0x2C))
    builder.drain_point()
    return builder


# COMMIT ACROSS A VALID GAP

def confirming_samples(case, channel):
    # The probe takes a sample on every line, so a trigger edge is the
    # confirming sample's index plus one.
    simulation = Simulation(case)
    expectation = simulation.run()
    frames = [trigger - 1 for _, trigger, word in expectation.reports[channel] if (word >> 57) & 0xF == 0]
    peaks = [edge - 1 for edge in simulation.traces[0][channel].peak_edges]
    return frames, peaks


def move_stripe(stream, position, offset, amplitude):
    stream.stripe(position, -amplitude)
    stream.stripe(position + offset, amplitude)


def require_edge(case, reports, commits, shift):
    # Moves the named commits by one sample, which is what a copy that switches
    # one edge early or late does while valid stays high, and asks every
    # channel's reports to change.
    moved = {commit_word(channel, index): commit_word(channel, index + shift) for channel, index in commits}
    ops = [Op(op.code, op.at, moved.get(op.word, op.word), op.may_lose) for op in case.ops]
    shifted = simulate(dataclasses.replace(case, ops=ops)).reports
    for channel in range(4):
        if reports[channel] == shifted[channel]:
            raise SystemExit(f"{case.name}: channel {channel} reports the same with the commits "
                             f"at {sorted({i for _, i in commits})} moved by {shift}")


@run
def commit_gap(taps):
    lines = 14000
    builder = Builder("commit_gap", lines, seed=4, taps=taps)
    stream_lines(builder, range(4), 0, 13000)
    geometry = Geometry(spacing=10, ac=140, position_period=19)
    stream = st.Stream(13000, builder.rng)
    _, coded = st.lpos_bits(77, 2, skip=9)
    t0 = st.lead_in(stream, 1100, geometry)
    st.frames(stream, t0, 40, geometry, coded)
    builder.streams = [stream] * 4

    # D3 of frames 28 and 36 comes 15 samples after D2, so a gap of 14 splits
    # the D burst and the usual 16 does not. No other stripe interval lies
    # between the two.
    wide = geometry.gap()
    narrow = wide - 2
    for number in (28, 36):
        start = t0 + 2 * geometry.ac * number
        move_stripe(stream, start + geometry.ac + geometry.ab(number) + 3 * geometry.spacing, 5,
                    geometry.amplitude)

    shape = st.matched_taps()
    builder.send_all(1, shape_words(1, shape))
    k = 10000 * 4 * 256 * 140
    for channel in range(4):
        builder.configure(1, channel, 1, threshold=3000, gap=wide, k=k, index=1000)

    probe = builder.case()
    confirms, peaks = confirming_samples(probe, 0)
    gaps = [confirms[8], confirms[17], confirms[26]]
    for number, confirm in enumerate(gaps):
        for pair, offset in (((0, 1), 0), ((2, 3), 1)):
            index = confirm + offset + number
            for channel in pair:
                builder.send_all(index - 2000, [write_word(channel_address(channel, 0x01), 3100 + 100 * number),
                                                write_word(channel_address(channel, 0x03),
                                                           k + 2_000_000_000 * ((number + 1) % 2)),
                                                commit_word(channel, index)])
    shift = 0
    for confirm in gaps:
        for channel in (1, 3):
            line = confirm + shift + 1
            builder.valid[line:line + 20, channel] = False
            builder.valid[line + 20:13020 + shift + 20, channel] = True
        shift += 20
    builder.valid[13000:, (0, 2)] = False
    builder.valid[13060:, (1, 3)] = False

    # Gap and K alone, each landing on a confirming sample or on the sample
    # after it. A landing one after the confirming sample catches a copy that
    # switches early, and a landing on it catches a late copy.
    def d3_confirm(number):
        return peaks[peaks.index(confirms[number]) + 4]

    early_gap = d3_confirm(28) + 1
    early_k = confirms[30] + 1
    restore_gap = confirms[32] + 5
    late_k = confirms[34]
    late_gap = d3_confirm(36)
    # The last commit across a valid gap leaves K at k + 2e9, so the early K
    # commit takes it back to k.
    plan = ((early_gap, 0x02, narrow), (early_k, 0x03, k), (restore_gap, 0x02, wide),
            (late_k, 0x03, k + 2_000_000_000), (late_gap, 0x02, narrow))
    for index, offset, value in plan:
        for channel in range(4):
            builder.send_all(index - 300, [write_word(channel_address(channel, offset), value),
                                           commit_word(channel, index)])

    builder.pause(13500)
    for channel in range(4):
        read_channel(builder, 13500, channel, (0x21, 0x23, 0x24, 0x29, 0x2A, 0x2B))
    builder.drain_point()

    case = builder.case()
    reports = simulate(case).reports
    for index, direction in ((early_gap, -1), (early_k, -1), (late_gap, 1), (late_k, 1)):
        require_edge(case, reports, [(channel, index) for channel in range(4)], direction)
    return builder


# ARITHMETIC

def exact_setup(builder, channel, threshold, gap, k):
    builder.configure(1, channel, 9, threshold=threshold, gap=gap, k=k, index=1000)


@run
def arithmetic(taps):
    slow_end = 1650 + 184000 + 300
    tail = slow_end + 1000
    lines = tail + 2000
    builder = Builder("arithmetic", lines, seed=5, taps=taps)
    stream_lines(builder, range(4), 0, tail + 1300)
    streams = [builder.stream(channel, noise=0) for channel in range(4)]
    builder.send_all(1, shape_words(9, [10]))

    # channel 0: rounding ties of both signs, then speed saturation
    tie_frames = [{}, {"B3": "late"}, {"B3": "early"}, {"B1": "late", "B2": "late", "B3": "late"},
                  {"B1": "early", "B2": "early", "B3": "early"}, {"B2": "late", "B3": "late"}, {}]
    t0 = 1500
    for position in (t0, t0 + 10, t0 + 20, t0 + 30, t0 + 64, t0 + 74, t0 + 84, t0 + 94):
        streams[0].spike(position, "sym")
    t0 += 128
    for shapes in tie_frames:
        t0 = st.exact_frame(streams[0], t0, 10, 64, 128, shapes)
    for _ in range(4):
        t0 = st.exact_frame(streams[0], t0, 3, 30, 60)
    exact_setup(builder, 0, threshold=600, gap=11, k=0xFFFFFFFF)

    # channel 1: flat tops on both sides and the steepest fraction
    t0 = 1500
    for position in (t0, t0 + 10, t0 + 20, t0 + 30, t0 + 64, t0 + 74, t0 + 84, t0 + 94):
        streams[1].spike(position, "sym")
    t0 += 128
    flat_frames = [{}, {"A1": "flat_rise"}, {"B2": "flat_fall"}, {"C0": "flat_rise", "C2": "flat_fall"},
                   {"A2": "steep", "B0": "steep"}, {}]
    for shapes in flat_frames:
        t0 = st.exact_frame(streams[1], t0, 10, 64, 128, shapes)
    exact_setup(builder, 1, threshold=600, gap=11, k=131072 * 777 + 5)

    # channel 2: two tape speeds, K / AC doubles with the speed
    t0 = 1500
    for position in (t0, t0 + 10, t0 + 20, t0 + 30, t0 + 64, t0 + 74, t0 + 84, t0 + 94):
        streams[2].spike(position, "sym")
    t0 += 128
    for _ in range(4):
        t0 = st.exact_frame(streams[2], t0, 10, 64, 128)
    for _ in range(4):
        t0 = st.exact_frame(streams[2], t0, 5, 32, 64)
    exact_setup(builder, 2, threshold=600, gap=11, k=131072 * 1000)

    # channel 3: the slow-tape frame, 8,000 samples between stripes and 48,000
    # between bursts. The lead-in is short, and a commit raises the gap after A0.
    t0 = 1500
    for position in (t0, t0 + 10, t0 + 20, t0 + 30, t0 + 50, t0 + 60, t0 + 70, t0 + 80):
        streams[3].spike(position, "sym")
    t0 += 150
    builder.send_all(1500, [write_word(channel_address(3, 0x02), 20000), commit_word(3, t0 + 1000)])
    for i in range(5):
        streams[3].spike(t0 + 8000 * i, "sym")
        streams[3].spike(t0 + 80000 + 8000 * i, "sym")
    for i in range(4):
        streams[3].spike(t0 + 160000 + 8000 * i, "sym")
    exact_setup(builder, 3, threshold=600, gap=16, k=163840000 * 25 + 12345)

    # every channel: a B burst exactly one gap after A4 with equal fractions,
    # which starts a new burst, and two frames with AC odd whose dividends lie
    # one unit above and one below a multiple of 2 AC (D = 3 and D = -3).
    # Channel 3 first takes the gap back to 11 and a D burst after its slow
    # frame.
    builder.send_all(slow_end - 5000, [write_word(channel_address(3, 0x02), 11), commit_word(3, slow_end + 200)])
    for i in range(4):
        streams[3].spike(slow_end + 500 + 10 * i, "sym")
    for channel in range(4):
        t0 = 20000 if channel < 3 else tail
        t0 = st.exact_frame(streams[channel], t0, 10, 51, 128)
        t0 = st.exact_frame(streams[channel], t0, 10, 96, 192, {"B0": "late", "C0": "early"})
        st.exact_frame(streams[channel], t0, 10, 96, 192, {"B0": "early", "C0": "late"})

    builder.send(6000, history_word(1, 0, 120))
    builder.send(6000, history_word(0, 0, 40))
    builder.pause(tail + 1500)
    for channel in range(4):
        read_channel(builder, tail + 1500, channel, (0x23, 0x24, 0x25))
    builder.drain_point()
    return builder


# FRAME ERRORS

@run
def frame_errors(taps):
    long_gap = 65536
    lines = 1500 + 4000 + long_gap + 41000
    builder = Builder("frame_errors", lines, seed=6, taps=taps)
    stream_lines(builder, range(4), 0, lines - 300)
    streams = [builder.stream(channel, noise=0) for channel in range(4)]
    builder.send_all(1, shape_words(9, [10]))

    def lead(stream, t0):
        for position in (t0, t0 + 8, t0 + 16, t0 + 24, t0 + 50, t0 + 58, t0 + 66, t0 + 74):
            stream.spike(position, "sym")
        return t0 + 100

    def frame(stream, t0, counts=(5, 5, 4, 4), extra=None):
        # bursts of the given stripe counts, 8 samples apart, bursts 50 apart
        for burst, count in enumerate(counts):
            for i in range(count):
                stream.spike(t0 + 50 * burst + 8 * i, "sym")
        return t0 + 200

    def coded_frame(stream, t0, code, counts=(5, 5, 4, 4)):
        # a frame whose stripes 1 and 3 of A and B move one sample by the code
        # bits, which gives pulse-shift metrics of +-16 after clipping
        for burst, count in enumerate(counts):
            for i in range(count):
                move = 0
                if burst < 2 and i in (1, 3):
                    move = 1 if code[burst] else -1
                stream.spike(t0 + 50 * burst + 8 * i + move, "sym")
        return t0 + 200

    # channel 1: a bad count in every state, and a frame error that waits behind a speed word
    t0 = lead(streams[1], 1500)
    plans = [(5, 5, 4, 4), (4, 5, 4, 4), (5, 5, 4, 4), (5, 5, 4, 4), (5, 6, 4, 4), (5, 5, 4, 4),
             (5, 5, 4, 4), (5, 5, 3, 4), (5, 5, 4, 4), (5, 5, 4, 4), (5, 5, 4, 3), (5, 5, 4, 4),
             (5, 5, 4, 4), (5, 5, 4, 5), (5, 5, 4, 4), (5, 5, 4, 4), (5, 5, 4, 4)]
    for counts in plans:
        t0 = frame(streams[1], t0, counts)
    # C with five stripes: the frame completes at C3, and the next peak 22
    # samples after C3 closes C as an error due at the same edge as the speed word
    for i in range(5):
        streams[1].spike(t0 + 8 * i, "sym")
        streams[1].spike(t0 + 50 + 8 * i, "sym")
    for i in range(5):
        streams[1].spike(t0 + 100 + 8 * i, "sym")
    for i in range(4):
        streams[1].spike(t0 + 100 + 24 + 22 + 8 * i, "sym")
    t0 += 200
    for _ in range(4):
        t0 = frame(streams[1], t0)

    # channels 0 and 2: mid-frame idle gaps just under and just over 65536 samples
    for channel, gap in ((0, long_gap - 4), (2, long_gap + 4)):
        stream = streams[channel]
        t0 = lead(stream, 1500)
        for _ in range(3):
            t0 = frame(stream, t0)
        for i in range(5):
            stream.spike(t0 + 8 * i, "sym")
            stream.spike(t0 + 50 + 8 * i, "sym")
        c0 = t0 + 50 + 32 + gap
        for i in range(4):
            stream.spike(c0 + 8 * i, "sym")
            stream.spike(c0 + 50 + 8 * i, "sym")
        t0 = c0 + 150
        for _ in range(6):
            t0 = frame(stream, t0)

    # channel 3: a long idle gap in HUNT is no error
    stream = streams[3]
    for position in (1500, 1508, 1516):
        stream.spike(position, "sym")
    t0 = lead(stream, 1516 + long_gap + 3000)
    for _ in range(5):
        t0 = frame(stream, t0)

    # every channel: a frame error while the LPOS detector still works on the
    # frame before it. Coded frames bring the detector to its reports. Then a
    # gap of 3 lands between the confirming samples of C3 and C4, so C4 two
    # samples after C3 continues C and D0 three samples later closes it with
    # five stripes. D0 is confirmed five samples after C3. The gap goes back,
    # and coded frames after a lead-in show that the detector restarted.
    _, coded = st.lpos_bits(0x2345, 5)
    for channel in range(4):
        stream = streams[channel]
        gap = 10 if channel == 1 else 12
        t0 = lead(stream, 6500 if channel == 1 else 72000)
        for number in range(60):
            t0 = coded_frame(stream, t0, coded[number])
        coded_frame(stream, t0, coded[60], counts=(5, 5, 3, 0))
        for offset in (124, 126, 129):
            stream.spike(t0 + offset, "sym")
        builder.send_all(t0 - 2000, [write_word(channel_address(channel, 0x02), 3), commit_word(channel, t0 + 127)])
        builder.send_all(t0 + 300, [write_word(channel_address(channel, 0x02), gap),
                                    commit_word(channel, t0 + 600)])
        t0 = lead(stream, t0 + 800)
        for number in range(61, 171):
            t0 = coded_frame(stream, t0, coded[number])

    for channel in range(4):
        exact_setup(builder, channel, threshold=600, gap=10 if channel == 1 else 12, k=100 * 4 * 256 * 100)

    at = lines - 250
    builder.pause(at)
    for channel in range(4):
        read_channel(builder, at, channel, (0x23, 0x24, 0x20))
    for channel in range(4):
        builder.send_all(at, [write_word(channel_address(channel, 0x20), 0x10),
                              read_word(channel_address(channel, 0x20))])
    builder.drain_point()
    return builder


# HISTORY

def realistic_channels(builder, channels, start, stop, seed_value, shape_index=1, commit_index=1000):
    geometries = {0: Geometry(spacing=10, ac=140), 1: Geometry(spacing=9, ac=130, position_period=31),
                  2: Geometry(spacing=10, ac=150, amplitude=110), 3: Geometry(spacing=11, ac=145, amplitude=85)}
    for channel in channels:
        geometry = geometries[channel]
        stream = builder.stream(channel)
        _, coded = st.lpos_bits(seed_value + 10 * channel, 4, skip=31 + channel)
        t0 = st.lead_in(stream, start + 3.3 * channel, geometry)
        count = int((stop - t0) // (2 * geometry.ac))
        st.frames(stream, t0, count, geometry, coded)
        k = 10000 * 4 * 256 * int(geometry.ac)
        builder.configure(1, channel, shape_index, threshold=3000, gap=geometry.gap(), k=k, index=commit_index)
    return geometries


@run
def history(taps):
    lines = 17000
    builder = Builder("history", lines, seed=7, taps=taps)
    stream_lines(builder, (0, 1, 2, 3), 0, 11000)
    builder.valid[7000:, 0] = False
    builder.valid[3000:, 2] = False
    builder.valid[2200:, 3] = False
    builder.send_all(1, [history_word(0, 0, 8), history_word(2, 250, 10), history_word(3, 255, 1)])
    builder.send_all(1, shape_words(1, st.matched_taps()))
    realistic_channels(builder, range(4), 1100, 11000, 300)
    builder.send(1, write_word(0x0004, 0x600DF00D))

    # a full read of channel 1 while its peaks go on, and a wrapped read of channel 0
    builder.send(8000, history_word(1, 37, 256))
    builder.send(8000, history_word(0, 100, 256))
    builder.send(8000, read_word(channel_address(1, 0x26)))

    # reads under a long stall, each followed at once by a register read
    builder.ready_mode = 2
    builder.ready_params = (12000, 14000)
    builder.send_all(12100, [history_word(0, 0, 256), read_word(0x0004), history_word(2, 200, 100),
                             read_word(channel_address(2, 0x26)), history_word(3, 240, 50),
                             read_word(channel_address(3, 0x26))])
    builder.pause(15000)
    for channel in range(4):
        read_channel(builder, 15000, channel, (0x25, 0x26))
    builder.drain_point()
    return builder


# OVERFLOW

@run
def overflow(taps):
    lines = 16000
    builder = Builder("overflow", lines, seed=8, taps=taps)
    stream_lines(builder, range(4), 0, 14500)
    builder.send_all(1, shape_words(1, st.matched_taps()))
    realistic_channels(builder, range(4), 1100, 14500, 500)
    builder.ready_mode = 2
    builder.ready_params = (4000, 10000)
    builder.send(3000, read_word(0x0000))
    at = 11000
    for channel in range(4):
        read_channel(builder, at, channel, (0x22, 0x20))
    for channel in range(4):
        builder.send_all(at + 200, [write_word(channel_address(channel, 0x20), 0x08)])
    for channel in range(4):
        read_channel(builder, at + 300, channel, (0x20, 0x22))
    builder.pause(15000)
    for channel in range(4):
        read_channel(builder, 15000, channel, (0x22, 0x23))
    builder.drain_point()
    return builder


# SERVO RESET

@run
def reset_servo(taps):
    lines = 12500
    builder = Builder("reset_servo", lines, seed=9, taps=taps)
    reset_line = 5300
    stream_lines(builder, range(4), 0, reset_line - 4)
    stream_lines(builder, range(4), 6500, 11500)
    builder.send_all(1, shape_words(1, st.matched_taps()))
    builder.send_all(1, shape_words(2, st.matched_taps(scale=26)))
    realistic_channels(builder, (0,), 1100, 4700, 700)
    realistic_channels(builder, (1, 2, 3), 1100, reset_line - 100, 700)
    builder.send_all(2000, [write_word(0x0004, 0xCAFE0001), read_word(0x0004)])
    builder.send_all(2000, [history_word(1, 0, 4)])

    # a stall fills the lanes, a history read holds the decoder and the reads
    # behind it wait in the inbound FIFO when the reset comes
    builder.ready_mode = 2
    builder.ready_params = (5000, 5600)
    builder.send(5050, history_word(0, 0, 256), may_lose=True)
    for _ in range(3):
        builder.send(5050, read_word(0x0000), may_lose=True)
    builder.servo_reset(reset_line, 10)

    # reset values, read from the first cycle after the reset ends
    first_after = reset_line + 10 + 1
    builder.send_all(first_after, [read_word(0x0004), read_word(0x0002), read_word(channel_address(0, 0x00)),
                                   read_word(channel_address(1, 0x01)), read_word(channel_address(0, 0x20)),
                                   read_word(channel_address(0, 0x21)), read_word(channel_address(2, 0x23)),
                                   read_word(channel_address(3, 0x2C)), read_word(channel_address(1, 0x10)),
                                   history_word(1, 0, 4)])

    # the shapes survive the reset, so a new stream needs no shape load
    for channel in range(4):
        geometry = Geometry(spacing=10, ac=140 + 5 * channel)
        builder.configure(6000, channel, 2 - channel % 2, threshold=2600, gap=geometry.gap(),
                          k=9000 * 4 * 256 * int(geometry.ac), index=1000)
    for channel in range(4):
        geometry = Geometry(spacing=10, ac=140 + 5 * channel)
        stream = builder.streams[channel]
        first = int(builder.valid[:6500, channel].sum())
        t0 = st.lead_in(stream, first + 1100, geometry)
        st.frames(stream, t0, int((first + 5000 - t0) // (2 * geometry.ac)), geometry, None)
    builder.pause(12000)
    for channel in range(4):
        read_channel(builder, 12000, channel, (0x21, 0x22, 0x23, 0x20))
    builder.drain_point()
    return builder


# FABRIC RESET

@run
def reset_fabric(taps):
    lines = 10000
    builder = Builder("reset_fabric", lines, seed=10, taps=taps)
    stream_lines(builder, (0, 1, 2), 0, 9000)
    builder.valid[4000:, 0] = False
    builder.send_all(1, shape_words(1, st.matched_taps()))
    old_shape = [3, -5, 7, -9, 11, -13, 15, -17, 19, -21, 23, -25, 27, -29, 31, -32]
    builder.send_all(1, shape_words(3, old_shape))
    realistic_channels(builder, (0, 1, 2), 1100, 9000, 900)
    builder.send_all(1, [write_word(0x0004, 0x5EED5EED), write_word(channel_address(3, 0x01), 4321)])

    # a reset between the payload words of a shape load
    new_load = shape_words(3, st.matched_taps())
    builder.send_all(3000, new_load[:2])
    builder.fabric_reset(3100, 10)
    builder.send_all(3105, [read_word(0x0004), read_word(0x0003), new_load[2], read_word(0x0002),
                            apply_word(3, 3)])
    read_channel(builder, 3105, 3, tuple(range(0x10, 0x10 + 8)) + (0x01,))

    # a reset in the middle of a 256-record history read
    builder.send(5000, history_word(0, 0, 256))
    builder.fabric_reset(5150, 10)
    builder.send_all(5155, [read_word(channel_address(0, 0x26)), read_word(0x0004), history_word(0, 0, 256)])

    builder.pause(9500)
    for channel in range(4):
        read_channel(builder, 9500, channel, (0x22, 0x23, 0x01))
    builder.drain_point()
    return builder


# DISABLED CHANNELS

@run
def disabled(taps):
    lines = 11000
    builder = Builder("disabled", lines, seed=11, taps=taps)
    stream_lines(builder, (0, 3), 0, 10000)
    stream_lines(builder, (1, 2), 3000, 10000)
    builder.send_all(1, shape_words(4, st.matched_taps()))
    geometries = {c: Geometry(spacing=10, ac=140 + 4 * c) for c in range(4)}
    for channel in range(4):
        stream = builder.stream(channel)
        t0 = st.lead_in(stream, 1500 if channel in (0, 3) else 600, geometries[channel])
        st.frames(stream, t0, int((len(stream.signal) - t0 - 300) // (2 * geometries[channel].ac)),
                  geometries[channel], None)

    def settings(channel, enable, index, at):
        geometry = geometries[channel]
        builder.configure(at, channel, 4, enable=enable, threshold=3000, gap=geometry.gap(),
                          k=10000 * 4 * 256 * int(geometry.ac), index=index)

    # channel 0 disabled with samples running, enabled by a later commit
    settings(0, 0, 500, 1)
    builder.send_all(3000, [write_word(channel_address(0, 0x00), 1), commit_word(0, 5000)])
    # channel 1 applied and committed with valid held low, enabled at once
    settings(1, 1, 0, 1)
    # channel 2 disabled and with valid held low, enabled later
    settings(2, 0, 0, 1)
    builder.send_all(4000, [write_word(channel_address(2, 0x00), 1), commit_word(2, 2500)])
    # channel 3 enabled from the start, for comparison
    settings(3, 1, 500, 1)

    builder.send(1500, read_word(channel_address(1, 0x20)))
    builder.send(1500, read_word(channel_address(1, 0x12)))
    builder.send(1500, read_word(channel_address(1, 0x29)))
    builder.pause(10500)
    for channel in range(4):
        read_channel(builder, 10500, channel, (0x21, 0x23, 0x25, 0x28))
    builder.drain_point()
    return builder


# LPOS

@run
def lpos(taps):
    lines = 50000
    builder = Builder("lpos", lines, seed=12, taps=taps)
    stream_lines(builder, (0, 1), 0, lines - 500)
    builder.send_all(1, shape_words(1, st.matched_taps()))
    geometries = [Geometry(spacing=8, ac=110, shift=1.0, position_swing=6, position_period=40),
                  Geometry(spacing=8, ac=116, shift=1.25, position_swing=7, position_period=27)]
    error_frame = 90
    for channel, geometry in enumerate(geometries):
        stream = builder.stream(channel, noise=3.0)
        _, coded = st.lpos_bits(0x1234 + 0x100 * channel, 8, skip=20 + 7 * channel)
        t0 = st.lead_in(stream, 1100, geometry)
        count = int((lines - 800 - t0) // (2 * geometry.ac))
        if channel == 1:
            t0 = st.frames(stream, t0, error_frame, geometry, coded)
            # a B burst of four stripes restarts the detector
            stream.stripe(t0, geometry.amplitude)
            for i in range(4):
                stream.stripe(t0 + geometry.ab(0) + i * geometry.spacing, geometry.amplitude)
            t0 = st.lead_in(stream, t0 + geometry.ac, geometry)
            st.frames(stream, t0, count - error_frame - 2, geometry, coded, first_frame=error_frame + 2)
        else:
            st.frames(stream, t0, count, geometry, coded)
        builder.configure(1, channel, 1, threshold=3000, gap=geometry.gap(),
                          k=10000 * 4 * 256 * int(geometry.ac), index=1000)
    builder.pause(lines - 300)
    for channel in (0, 1):
        read_channel(builder, lines - 300, channel, (0x23, 0x24))
    builder.drain_point()
    return builder


# WRITER

def accepts(entry, word, report):
    flag, value, aux = entry
    if report or flag in (0, 3):
        return word == value
    if flag == 1:
        return word >> 32 == value >> 32 and value & 0xFFFFFFFF <= word & 0xFFFFFFFF <= aux & 0xFFFFFFFF
    if flag == 2:
        return word in (value, aux)
    return word & aux == value & aux


def check_greedy(name, entries, report):
    # A word for a mandatory entry must not be taken by one of the optional
    # entries just before it, because the bench skips optional entries greedily.
    optional_flag = 1 if report else 3
    run = []
    for entry in entries:
        if entry[0] == optional_flag:
            run.append(entry)
            continue
        for words in ([entry[1]], [entry[2]] if entry[0] == 2 else []):
            for word in words:
                if any(accepts(entry, other[1], report) for other in run):
                    raise SystemExit(f"{name}: an optional entry can take the word of the entry after it")
        run = []


def hex_lines(values, digits):
    return "".join(f"{v:0{digits}x}\n" for v in values)


def write_case(folder, case, expectation):
    for channel, lane in enumerate(expectation.reports):
        check_greedy(f"{case.name} reports{channel}", [(f, w, 0) for f, _, w in lane], True)
    check_greedy(f"{case.name} responses", expectation.responses, False)

    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))

    servo = []
    for line in range(len(case.control)):
        valid = sum(int(case.valid[line, c]) << c for c in range(4))
        value = (int(case.control[line]) << 36) | (valid << 32)
        for c in range(4):
            value |= (int(case.samples[line, c]) & 0xFF) << (8 * c)
        servo.append(value)
    fabric = [(op.code << 96) | (op.at << 64) | op.word for op in case.ops]
    reports = [[(flag << 96) | (trigger << 64) | word for flag, trigger, word in lane]
               for lane in expectation.reports]
    responses = [(flag << 128) | (value << 64) | aux for flag, value, aux in expectation.responses]

    meta = [0] * 16
    meta[0] = len(servo)
    meta[1] = len(fabric)
    for c in range(4):
        meta[2 + c] = len(reports[c])
    meta[6] = len(responses)
    meta[7] = case.ready_mode
    meta[8], meta[9] = case.ready_params
    meta[10] = int(case.workload)
    meta[11] = expectation.figure_cycles
    meta[12] = case.drain

    files = {"meta.hex": hex_lines(meta, 8), "servo.hex": hex_lines(servo, 10),
             "fabric.hex": hex_lines(fabric, 26), "responses.hex": hex_lines(responses, 33)}
    for c in range(4):
        files[f"reports{c}.hex"] = hex_lines(reports[c], 25)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def summary(name, case, expectation):
    words = [len(lane) for lane in expectation.reports]
    optional = sum(1 for lane in expectation.reports for item in lane if item[0])
    return (f"{name:14s} cycles {len(case.control):7d}  reports {sum(words):5d} "
            f"({'/'.join(str(w) for w in words)}, {optional} optional)  "
            f"responses {len(expectation.responses):4d}  words in {len(case.ops):4d}")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--taps", type=int, default=TAPS_DEFAULT)
    parser.add_argument("--release", choices=sorted(model.LATENCY_BY_RELEASE), default="1.0")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args(argv)
    model.use_release(args.release)

    names = args.runs or list(RUNS)
    total = [0, 0, 0]
    for name in names:
        builder = RUNS[name](args.taps)
        case = builder.case()
        expectation = simulate(case)
        write_case(os.path.join(args.out, name), case, expectation)
        print(summary(name, case, expectation))
        total[0] += len(case.control)
        total[1] += sum(len(lane) for lane in expectation.reports)
        total[2] += len(expectation.responses)
    print(f"{'total':14s} cycles {total[0]:7d}  reports {total[1]:5d}  responses {total[2]:4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
