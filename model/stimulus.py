import math
import random

import numpy as np

from model import tbs_arith as arith
from model.tbs_model import Case, Op

PULSE_WIDTH = 1.2
FILTER_CENTRE = 3.5


# PACKET WORDS

def header(opcode, fields=0):
    return (2 << 62) | (opcode << 56) | fields


def payload(bits):
    return (1 << 62) | (bits & ((1 << 62) - 1))


def write_word(address, data):
    return header(0x01, (address << 32) | (data & 0xFFFFFFFF))


def read_word(address):
    return header(0x02, address << 32)


def shape_words(shape, taps):
    taps = list(taps) + [0] * (16 - len(taps))
    first = sum((t & 0x3F) << (6 * i) for i, t in enumerate(taps[:8]))
    second = sum((t & 0x3F) << (6 * i) for i, t in enumerate(taps[8:]))
    return [header(0x03, shape << 32), payload(first), payload(second)]


def history_word(channel, start, count):
    return header(0x04, (channel << 40) | (start << 32) | (count << 16))


def apply_word(channel, shape):
    return header(0x05, (channel << 40) | (shape << 32))


def commit_word(channel, index):
    return header(0x06, (channel << 40) | (index & arith.MASK24))


def channel_address(channel, offset):
    return 0x100 * (channel + 1) + offset


# SIGNALS

def pulse(t):
    u = t / PULSE_WIDTH
    return -u * math.exp((1.0 - u * u) / 2.0)


def matched_taps(length=8, scale=31):
    values = [pulse(FILTER_CENTRE - t) for t in range(length)]
    peak = max(abs(v) for v in values)
    return [int(round(scale * v / peak)) for v in values]


def lpos_words(first_value, count):
    # Sync 1000_0000, then seven groups that each start with a one, so the
    # sync pattern cannot appear inside a word.
    words = []
    for number in range(count):
        value = first_value + number
        data = 0
        for group in range(7):
            data = (data << 4) | 0x8 | ((value >> (3 * (6 - group))) & 0x7)
        words.append((0x80 << 28) | data)
    return words


def lpos_bits(first_value, count, skip=0):
    bits = []
    for word in lpos_words(first_value, count):
        bits += [(word >> (35 - b)) & 1 for b in range(36)]
    coded = arith.lpos_encode(bits)
    return bits[skip:], coded[skip:]


# Samples around an exact peak and the fraction that they give:
# sym 128, late 129, early 127, steep 255, and two flat tops with fraction 0.
SPIKES = {"sym": (50, 100, 50, 0), "late": (0, 127, 2, 0), "early": (1, 127, 0, 0),
          "steep": (-128, 127, 126, 0), "flat_rise": (90, 100, 100, 50), "flat_fall": (50, 100, 100, 90)}


def exact_frame(stream, t0, spacing, ab, ac, shapes=None):
    shapes = shapes or {}
    for burst, offset, stripes in (("A", 0, 5), ("B", ab, 5), ("C", ac, 4), ("D", ac + ab, 4)):
        for i in range(stripes):
            stream.spike(t0 + offset + i * spacing, shapes.get(f"{burst}{i}", "sym"))
    return t0 + 2 * ac


class Stream:
    def __init__(self, length, rng, noise=1.5):
        self.signal = np.zeros(length)
        self.rng = rng
        self.noise = noise
        self.samples = None

    def stripe(self, position, amplitude):
        start = max(0, int(position) - 6)
        stop = min(len(self.signal), int(position) + 8)
        for k in range(start, stop):
            self.signal[k] += amplitude * pulse(k - position)

    def spike(self, index, shape):
        # exact samples around a peak at index, for a filter with tap 0 alone
        for offset, value in zip((-1, 0, 1, 2), SPIKES[shape]):
            self.signal[index + offset] = value

    def quantized(self):
        if self.samples is not None:
            return self.samples
        noise = np.array([self.rng.gauss(0.0, self.noise) for _ in range(len(self.signal))])
        self.samples = np.clip(np.round(self.signal + noise), -128, 127).astype(np.int64)
        return self.samples


class Geometry:
    def __init__(self, spacing=10.0, ac=140.0, amplitude=100.0, shift=2.0,
                 position_swing=10.0, position_period=23.0):
        self.spacing = spacing
        self.ac = ac
        self.amplitude = amplitude
        self.shift = shift
        self.position_swing = position_swing
        self.position_period = position_period

    def ab(self, frame):
        return self.ac / 2 + self.position_swing * math.sin(2 * math.pi * frame / self.position_period)

    def gap(self):
        # between the longest stripe interval and the shortest burst gap
        inside = self.spacing + self.shift + 1
        between = self.ac / 2 - self.position_swing - 4 * self.spacing - 1
        assert between > inside + 2, (inside, between)
        return int((inside + between) / 2)


def lead_in(stream, start, geometry):
    # a C and a D burst, so the framer locks on the A burst that follows
    positions = []
    for burst in range(2):
        base = start + burst * geometry.ab(0)
        positions += [base + i * geometry.spacing for i in range(4)]
    for p in positions:
        stream.stripe(p, geometry.amplitude)
    return start + geometry.ac


def frames(stream, start, count, geometry, coded, first_frame=0):
    t0 = start
    for frame in range(count):
        number = first_frame + frame
        code_a, code_b = coded[number % len(coded)] if coded else (0, 0)
        ab = geometry.ab(number)
        for i in range(5):
            shift_a = shift_b = 0.0
            if i in (1, 3):
                shift_a = geometry.shift if code_a else -geometry.shift
                shift_b = geometry.shift if code_b else -geometry.shift
            stream.stripe(t0 + i * geometry.spacing + shift_a, geometry.amplitude)
            stream.stripe(t0 + ab + i * geometry.spacing + shift_b, geometry.amplitude)
        for i in range(4):
            stream.stripe(t0 + geometry.ac + i * geometry.spacing, geometry.amplitude)
            stream.stripe(t0 + geometry.ac + ab + i * geometry.spacing, geometry.amplitude)
        t0 += 2 * geometry.ac
    return t0


# RUN BUILDER

class Builder:
    def __init__(self, name, lines, seed, taps):
        self.name = name
        self.lines = lines
        self.taps = taps
        self.rng = random.Random(seed)
        self.control = np.zeros(lines, dtype=np.int64)
        self.valid = np.zeros((lines, 4), dtype=bool)
        self.streams = [None] * 4
        self.ops = []
        self.ready_mode = 0
        self.ready_params = (0, 0)
        self.workload = False
        self.drain = 0

    def stream(self, channel, noise=1.5):
        count = int(self.valid[:, channel].sum())
        self.streams[channel] = Stream(max(count, 1), self.rng, noise)
        return self.streams[channel]

    def servo_reset(self, line, length=10):
        self.control[line:line + length] |= 1

    def fabric_reset(self, line, length=10):
        self.control[line:line + length] |= 2

    def send(self, at, word, may_lose=False):
        self.ops.append(Op(1, at, word, may_lose))

    def send_all(self, at, words):
        for word in words:
            self.send(at, word)

    def pause(self, at):
        self.ops.append(Op(2, at))

    def drain_point(self):
        self.ops.append(Op(3, 0))

    def configure(self, at, channel, shape, enable=1, threshold=3000, gap=16, k=0, index=None):
        words = [apply_word(channel, shape),
                 write_word(channel_address(channel, 0x00), enable),
                 write_word(channel_address(channel, 0x01), threshold),
                 write_word(channel_address(channel, 0x02), gap),
                 write_word(channel_address(channel, 0x03), k)]
        if index is not None:
            words.append(commit_word(channel, index))
        self.send_all(at, words)

    def case(self):
        # samples without valid carry noise, which the block must ignore
        samples = np.array([[self.rng.randrange(-128, 128) for _ in range(4)] for _ in range(self.lines)],
                           dtype=np.int64)
        for channel in range(4):
            mask = self.valid[:, channel]
            if self.streams[channel] is None:
                samples[mask, channel] = 0
                continue
            values = self.streams[channel].quantized()
            samples[mask, channel] = values[:int(mask.sum())]
        # the driver takes ops in order, so they are sorted by their edge
        keyed = []
        latest = 0
        for position, op in enumerate(self.ops):
            key = latest if op.code == 3 else op.at
            latest = max(latest, key)
            keyed.append((key, position, op))
        ops = [op for _, _, op in sorted(keyed, key=lambda item: (item[0], item[1]))]
        last_at = max(op.at for op in ops)
        assert last_at < self.lines - 100, f"{self.name}: fabric op at {last_at} beyond the servo lines"
        return Case(self.name, self.control, self.valid, samples, ops, self.ready_mode,
                    self.ready_params, self.workload, self.drain, self.taps)
