import numpy as np

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1

HUNT, STATE_A, STATE_B, STATE_C, STATE_D = -1, 0, 1, 2, 3
IDLE_LIMIT = 65536

CAUSE_BURST = 1
CAUSE_IDLE = 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# MATCHED FILTER

def filter_outputs(x, coeff_rows):
    # Row j of coeff_rows holds the coefficients in force at taken sample j,
    # so product (j, t) belongs to output j + t.
    count, taps = coeff_rows.shape
    products = coeff_rows.astype(np.int64) * x.astype(np.int64)[:, None]
    y = np.zeros(count, dtype=np.int64)
    for t in range(taps):
        if t < count:
            y[t:] += products[:count - t, t]
    return y


# PEAK DETECTOR

def is_peak(y_prev, y_peak, y_next, threshold):
    return y_peak > threshold and y_peak >= y_prev and y_peak > y_next


def interpolate(y_prev, y_peak, y_next):
    a = y_peak - y_prev
    b = y_peak - y_next
    return (256 * a) // (a + b)


def peak_time(index, fraction):
    return (256 * index + fraction - 128) & MASK32


def amplitude(y_peak):
    return (y_peak >> 6) & 0x7FF


def history_record(time, amp, stripe_index):
    stamp = time >> 8
    fraction = time & 0xFF
    return (stamp << 24) | (fraction << 16) | (amp << 5) | stripe_index


# POSITION AND SPEED

def position(ab, ac):
    d = 2 * ab - ac
    q = ((1 << 16) * abs(d) + ac) // (2 * ac)
    if d >= 0:
        if q > 32767:
            return 32767, 1
        return q, 0
    if q > 32768:
        return -32768, 1
    return -q, 0


def speed(k, ac):
    s = k // ac
    if s > 65535:
        return 65535, 1
    return s, 0


def clip_metric(metric):
    q = to_signed(metric, 32) >> 6
    return max(-127, min(127, q))


def pulse_shift_metric(times):
    weights = (-1, 2, -2, 2, -1)
    return sum(w * t for w, t in zip(weights, times)) & MASK32


# LPOS DETECTOR

def dist(bit, q):
    return 127 - q if bit else 127 + q


def metric_less(x, y):
    return ((x - y) & 0xFFF) >= 2048


class Viterbi:
    def __init__(self):
        self.restart()

    def restart(self):
        self.metrics = [0, 0, 0, 0]
        self.survivors = [0, 0, 0, 0]
        self.frames = 0
        self.window = 0
        self.decided = 0

    def step(self, qa, qb):
        new_metrics = [0, 0, 0, 0]
        new_survivors = [0, 0, 0, 0]
        for u in (0, 1):
            for a in (0, 1):
                next_state = 2 * u + a
                sums = []
                for b in (0, 1):
                    state = 2 * a + b
                    code_a = u ^ a ^ b
                    code_b = u ^ b
                    branch = dist(code_a, qa) + dist(code_b, qb)
                    sums.append((self.metrics[state] + branch) & 0xFFF)
                b = 1 if metric_less(sums[1], sums[0]) else 0
                new_metrics[next_state] = sums[b]
                new_survivors[next_state] = ((self.survivors[2 * a + b] << 1) | u) & 0xFFFF
        self.metrics = new_metrics
        self.survivors = new_survivors
        self.frames += 1

        if self.frames < 16:
            return None
        best = 0
        for state in (1, 2, 3):
            if metric_less(self.metrics[state], self.metrics[best]):
                best = state
        bit = (self.survivors[best] >> 15) & 1
        self.window = ((self.window << 1) | bit) & ((1 << 36) - 1)
        self.decided += 1
        if self.decided >= 36 and (self.window >> 28) == 0x80:
            self.decided = 0
            return self.window
        return None


def lpos_encode(bits):
    coded = []
    previous = [0, 0]
    for u in bits:
        a, b = previous
        coded.append((u ^ a ^ b, u ^ b))
        previous = [u, a]
    return coded


# REPORT WORDS

def position_word(channel, p, saturated):
    return (1 << 63) | (channel << 61) | (saturated << 40) | ((p & 0xFFFF) << 24)


def speed_word(channel, s, saturated):
    return (1 << 63) | (channel << 61) | (1 << 57) | (saturated << 40) | (s << 24)


def lpos_word(channel, window):
    return (1 << 63) | (channel << 61) | (1 << 60) | (window << 24)


def frame_error_word(channel, state, cause):
    return (1 << 63) | (channel << 61) | (2 << 57) | (state << 26) | (cause << 24)
