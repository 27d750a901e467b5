from collections import namedtuple
from dataclasses import dataclass, field

import numpy as np

from model import tbs_arith as arith
from model.tbs_arith import MASK24, HUNT, STATE_A, STATE_B, STATE_C

TAPS_DEFAULT = 12
ID_VALUE = 0x54425331

Settings = namedtuple("Settings", "enable threshold gap k coeffs")

# REPORT KINDS, IN LANE PRIORITY ORDER
POSITION, SPEED, LPOS, FRAME_ERROR = 0, 1, 2, 3
LATENCY = {POSITION: 19, SPEED: 28, LPOS: 29}
# Release 1.1 writes the divider's corrected result straight into the lane.
LATENCY_BY_RELEASE = {"1.0": {POSITION: 19, SPEED: 28, LPOS: 29},
                      "1.1": {POSITION: 18, SPEED: 27, LPOS: 29}}


# Release 1.0's vectors leave the late flag unchecked from the handling of a
# late commit until it lands. Release 1.1's check it from the handling, where
# the decoder sets it.
LATE_FLAG_CHECKED = {"1.0": False, "1.1": True}
RELEASE = {"late_flag_checked": False}


def use_release(release):
    LATENCY.update(LATENCY_BY_RELEASE[release])
    RELEASE["late_flag_checked"] = LATE_FLAG_CHECKED[release]
LATENCY_ERROR = {arith.CAUSE_BURST: 8, arith.CAUSE_IDLE: 4}

# TIMING BOUNDS OF THE FABRIC SIDE
# The fabric side is not modelled cycle by cycle. Every inbound word gets an
# earliest and a latest servo edge at which the decoder handles it, and every
# decision that differs between the two bounds is either expressed as a range
# in the expectation or rejected as a fragile case.
DELAY_LO = 3
DELAY_HI = 30
RATE_HI = 4
LIVE_BEFORE = 30
LIVE_AFTER = 60
DELIVER = 40
WRITE_SLACK = 12
LANE_SLACK = 8
READY_RISE = 30

# REGISTER MAP
GLOBAL_NAMES = {0x0000: "ID", 0x0001: "CONFIG", 0x0002: "UNKNOWN_COUNT",
                0x0003: "TRUNCATED_COUNT", 0x0004: "SCRATCH"}
CHANNEL_NAMES = {0x00: "CONTROL", 0x01: "THRESHOLD", 0x02: "GAP", 0x03: "SPEED_K",
                 0x20: "STATUS", 0x21: "SAMPLE_COUNT", 0x22: "DROP_COUNT",
                 0x23: "FRAME_COUNT", 0x24: "FRAME_ERROR_COUNT", 0x25: "PEAK_COUNT",
                 0x26: "HISTORY_FILL", 0x28: "ACTIVE_CONTROL", 0x29: "ACTIVE_THRESHOLD",
                 0x2A: "ACTIVE_GAP", 0x2B: "ACTIVE_K", 0x2C: "COMMIT_INDEX"}
for tap in range(16):
    CHANNEL_NAMES[0x10 + tap] = "COEFF"
COUNTERS = {"SAMPLE_COUNT", "DROP_COUNT", "FRAME_COUNT", "FRAME_ERROR_COUNT",
            "PEAK_COUNT", "HISTORY_FILL"}


class FragileCase(Exception):
    pass


def register_name(address):
    if address in GLOBAL_NAMES:
        return None, GLOBAL_NAMES[address]
    channel = (address >> 8) - 1
    if 0 <= channel < 4 and (address & 0xFF) in CHANNEL_NAMES:
        return channel, CHANNEL_NAMES[address & 0xFF]
    return None, None


def initial_settings(taps):
    return Settings(0, 0, 0, 0, (0,) * taps)


# CASE DESCRIPTION

@dataclass
class Op:
    code: int
    at: int
    word: int = 0
    may_lose: bool = False


@dataclass
class Case:
    name: str
    control: np.ndarray
    valid: np.ndarray
    samples: np.ndarray
    ops: list
    ready_mode: int = 0
    ready_params: tuple = (0, 0)
    workload: bool = False
    drain: int = 0
    taps: int = TAPS_DEFAULT


@dataclass
class Expectation:
    reports: list
    responses: list
    figure_cycles: int


# RESET PULSES

def pulses(control, bit):
    active = (control >> bit) & 1
    runs = []
    line = 0
    while line < len(active):
        if active[line]:
            end = line
            while end < len(active) and active[end]:
                end += 1
            runs.append((line, end))
            line = end
        else:
            line += 1
    return runs


@dataclass
class Epoch:
    release: int
    end: int
    edges: list
    values: list


def build_epochs(case):
    servo_pulses = pulses(case.control, 0)
    bounds = [0]
    ends = []
    for first, stop in servo_pulses:
        ends.append(first + 2)
        bounds.append(stop + 3)
    ends.append(1 << 40)
    line_edges = np.arange(1, len(case.control) + 1)
    epochs = []
    for release, end in zip(bounds, ends):
        inside = (line_edges > release) & (line_edges < end)
        edges = []
        values = []
        for channel in range(4):
            mask = inside & case.valid[:, channel]
            edges.append(line_edges[mask])
            values.append(case.samples[mask, channel].astype(np.int64))
        epochs.append(Epoch(release, end, edges, values))

    # samples next to a reset are avoided, because the edge that takes them is not specified
    for first, stop in servo_pulses:
        near = case.valid[max(0, first - 4):stop + 8].any()
        if near:
            raise FragileCase(f"valid sample within the servo reset window at line {first}")
    return epochs, servo_pulses, pulses(case.control, 1)


# CHANNEL DATAPATH

@dataclass
class ChannelTrace:
    writes: list = field(default_factory=list)
    peak_edges: list = field(default_factory=list)
    frame_edges: list = field(default_factory=list)
    error_edges: list = field(default_factory=list)
    due: list = field(default_factory=list)


class Framer:
    def __init__(self, channel, trace):
        self.channel = channel
        self.trace = trace
        self.lpos = arith.Viterbi()
        self.state = HUNT
        self.open = False
        self.count = 0
        self.previous_count = 0
        self.stripe = 0
        self.last_time = 0
        self.sums = {}
        self.shift = {}

    def close_burst(self, conf_edge):
        count = self.count if self.open else 0
        state = self.state
        if state == HUNT:
            if count == 4 and self.previous_count == 4:
                self.state = STATE_A
        elif count == (5, 5, 4, 4)[state]:
            self.state = (state + 1) % 4
        else:
            self.error(state, arith.CAUSE_BURST, conf_edge)
        self.previous_count = count

    def error(self, state, cause, trigger_edge):
        word = arith.frame_error_word(self.channel, state, cause)
        self.trace.due.append((trigger_edge + LATENCY_ERROR[cause], FRAME_ERROR, word, trigger_edge))
        self.trace.error_edges.append(trigger_edge)
        self.state = HUNT
        self.lpos.restart()

    def idle_timeout(self, edge):
        if self.state != HUNT:
            self.error(self.state, arith.CAUSE_IDLE, edge)
        self.state = HUNT
        self.open = False
        self.count = 0
        self.previous_count = 0

    def peak(self, time, gap, k, conf_edge):
        elapsed = ((time - self.last_time) & arith.MASK32) >> 8
        if not self.open or elapsed >= gap:
            self.close_burst(conf_edge)
            self.open = True
            self.count = 1
            self.stripe = 0
            if self.state != HUNT:
                self.sums[self.state] = 0
                self.shift[self.state] = [0] * 5
        else:
            self.count = min(self.count + 1, 7)
            self.stripe = min(self.stripe + 1, 6)
        self.last_time = time

        if self.state == HUNT:
            return 31
        stripe = self.stripe
        if stripe <= 3:
            self.sums[self.state] = (self.sums[self.state] + time) & arith.MASK32
        if self.state in (STATE_A, STATE_B) and stripe <= 4:
            self.shift[self.state][stripe] = time
        if self.state == STATE_C and stripe == 3:
            self.complete_frame(k, conf_edge)
        return (self.state << 3) | stripe

    def complete_frame(self, k, conf_edge):
        ab = (self.sums[STATE_B] - self.sums[STATE_A]) & arith.MASK32
        ac = (self.sums[STATE_C] - self.sums[STATE_A]) & arith.MASK32
        self.intervals = (ab, ac)
        p, p_saturated = arith.position(ab, ac)
        s, s_saturated = arith.speed(k, ac)
        due = self.trace.due
        due.append((conf_edge + LATENCY[POSITION], POSITION,
                    arith.position_word(self.channel, p, p_saturated), conf_edge))
        due.append((conf_edge + LATENCY[SPEED], SPEED,
                    arith.speed_word(self.channel, s, s_saturated), conf_edge))
        self.trace.frame_edges.append(conf_edge)

        qa = arith.clip_metric(arith.pulse_shift_metric(self.shift[STATE_A]))
        qb = arith.clip_metric(arith.pulse_shift_metric(self.shift[STATE_B]))
        word = self.lpos.step(qa, qb)
        if word is not None:
            due.append((conf_edge + LATENCY[LPOS], LPOS, arith.lpos_word(self.channel, word), conf_edge))


def settings_per_sample(landings, count, taps):
    table = [initial_settings(taps)] + [settings for _, settings, _ in landings]
    starts = np.array([0] + [index for index, _, _ in landings], dtype=np.int64)
    which = np.searchsorted(starts, np.arange(count), side="right") - 1
    return table, which


def run_channel(channel, edges, values, landings, taps):
    trace = ChannelTrace()
    count = len(edges)
    if count < 2:
        return trace
    table, which = settings_per_sample(landings, count, taps)
    enable = np.array([s.enable for s in table])[which]
    taken = np.nonzero(enable)[0]
    coeffs = np.array([s.coeffs for s in table], dtype=np.int64).reshape(len(table), taps)
    threshold = np.array([s.threshold for s in table], dtype=np.int64)

    if len(taken) < 2:
        return trace
    y = arith.filter_outputs(values[taken], coeffs[which[taken]])
    y_prev = np.concatenate(([0], y[:-1]))
    y_next = np.concatenate((y[1:], [0]))
    confirm_threshold = np.concatenate((threshold[which[taken[1:]]], [0]))
    candidate = (y > confirm_threshold) & (y >= y_prev) & (y > y_next)
    candidate[-1] = False
    peaks = np.nonzero(candidate)[0]

    framer = Framer(channel, trace)
    last_confirm = None
    for j in peaks:
        index = int(taken[j])
        confirm = int(taken[j + 1])
        if last_confirm is not None:
            limit = last_confirm + arith.IDLE_LIMIT
            # A peak confirmed by the sample that reaches the limit comes first.
            if limit < confirm:
                framer.idle_timeout(int(edges[limit]))
        last_confirm = confirm

        conf_edge = int(edges[confirm])
        settings = table[which[confirm]]
        fraction = arith.interpolate(int(y_prev[j]), int(y[j]), int(y_next[j]))
        time = arith.peak_time(index, fraction)
        stripe_index = framer.peak(time, settings.gap, settings.k, conf_edge)
        record = arith.history_record(time, arith.amplitude(int(y[j])), stripe_index)
        trace.writes.append((conf_edge, record))
        trace.peak_edges.append(conf_edge)

    if last_confirm is not None and last_confirm + arith.IDLE_LIMIT < count:
        framer.idle_timeout(int(edges[last_confirm + arith.IDLE_LIMIT]))
    return trace


# CONTROL SIDE: PACKETS, SETTINGS AND COMMITS

def commit_waits(index, next_index):
    return ((index - next_index) & MASK24) < (1 << 23)


@dataclass
class Request:
    number: int
    kind: str
    times: list
    epoch: int
    address: int = 0
    channel: int = 0
    start: int = 0
    count: int = 0
    snapshot: object = None
    may_lose: bool = False


class Control:
    def __init__(self, case, epochs, servo_pulses, fabric_pulses):
        self.taps = case.taps
        self.epochs = epochs
        self.servo_pulses = servo_pulses
        self.fabric_pulses = fabric_pulses
        self.shapes = {}
        self.landings = [[[] for _ in range(4)] for _ in epochs]
        self.clears = [[[] for _ in range(4)] for _ in epochs]
        self.requests = []
        self.epoch = 0
        self.reset_servo()

    def reset_servo(self):
        self.shadow = [initial_settings(self.taps)._asdict() for _ in range(4)]
        for shadow in self.shadow:
            shadow["coeffs"] = list(shadow["coeffs"])
        self.pending = [None] * 4
        self.late = [0] * 4
        self.rejected = [0] * 4
        self.commit_index = [0] * 4
        self.late_landing = [None] * 4
        self.unknown = 0
        self.truncated = 0
        self.scratch = 0
        self.parser = None

    def reset_parser(self):
        self.parser = None

    def is_pending(self, channel, time):
        landing = self.pending[channel]
        if landing is None:
            return False
        return landing < 0 or time <= landing + 8

    def sample_count(self, channel, time):
        edges = self.epochs[self.epoch].edges[channel]
        return int(np.searchsorted(edges, time, side="right"))

    def active(self, channel, time):
        current = initial_settings(self.taps)
        for _, settings, landing in self.landings[self.epoch][channel]:
            if 0 <= landing <= time:
                current = settings
        return current

    def count_unknown(self):
        self.unknown = min(self.unknown + 1, 0xFFFF)

    def handle(self, number, word, time, may_lose):
        self.number = number
        kind = word >> 62
        if self.parser is not None:
            if kind == 1:
                self.parser[1].append(word)
                if len(self.parser[1]) == 2:
                    taps = []
                    for payload in self.parser[1]:
                        taps += [arith.to_signed(payload >> (6 * t), 6) for t in range(8)]
                    self.shapes[self.parser[0]] = taps
                    self.parser = None
                return
            if kind == 2:
                self.truncated = min(self.truncated + 1, 0xFFFF)
                self.parser = None
            else:
                raise FragileCase(f"word {number}: kind {kind} inside a shape load is not specified")

        if kind != 2:
            self.count_unknown()
            return
        opcode = (word >> 56) & 0x3F
        channel = (word >> 40) & 3
        if opcode == 0x01:
            self.write((word >> 32) & 0xFFFF, word & 0xFFFFFFFF, time)
        elif opcode == 0x02:
            address = (word >> 32) & 0xFFFF
            self.requests.append(Request(number, "register", [time], self.epoch, address=address,
                                         snapshot=self.read(address, time), may_lose=may_lose))
        elif opcode == 0x03:
            self.parser = ((word >> 32) & 0xFF, [])
        elif opcode == 0x04:
            count = (word >> 16) & 0x1FF
            if count == 0 or count > 256:
                self.count_unknown()
                return
            self.requests.append(Request(number, "history", [time], self.epoch, channel=channel,
                                         start=(word >> 32) & 0xFF, count=count, may_lose=may_lose))
        elif opcode == 0x05:
            shape = (word >> 32) & 0xFF
            if self.is_pending(channel, time):
                self.rejected[channel] = 1
                return
            if shape not in self.shapes:
                raise FragileCase(f"word {number}: apply of shape {shape}, which was never loaded")
            self.shadow[channel]["coeffs"] = list(self.shapes[shape][:self.taps])
        elif opcode == 0x06:
            self.commit(channel, word & MASK24, time)
        else:
            self.count_unknown()

    def commit(self, channel, index, time):
        if self.is_pending(channel, time):
            self.rejected[channel] = 1
            return
        edges = self.epochs[self.epoch].edges[channel]
        next_index = self.sample_count(channel, time)
        late = not commit_waits(index, next_index)
        if not late:
            landing_index = index
            self.commit_index[channel] = index
        else:
            landing_index = next_index
            self.late[channel] = 1
            self.commit_index[channel] = ("either", index, next_index)
        landing = int(edges[landing_index]) if landing_index < len(edges) else -1
        self.late_landing[channel] = landing if late else None
        shadow = self.shadow[channel]
        settings = Settings(shadow["enable"], shadow["threshold"], shadow["gap"], shadow["k"],
                            tuple(shadow["coeffs"]))
        self.landings[self.epoch][channel].append((landing_index, settings, landing))
        self.pending[channel] = landing

    def write(self, address, data, time):
        channel, name = register_name(address)
        if name == "SCRATCH":
            self.scratch = data
            return
        if channel is None:
            return
        offset = address & 0xFF
        shadow_field = {"CONTROL": ("enable", 0x1), "THRESHOLD": ("threshold", 0xFFFF),
                        "GAP": ("gap", 0xFFFF), "SPEED_K": ("k", 0xFFFFFFFF)}
        if name in shadow_field or name == "COEFF":
            if name == "COEFF" and offset - 0x10 >= self.taps:
                return
            if self.is_pending(channel, time):
                self.rejected[channel] = 1
                return
            if name == "COEFF":
                self.shadow[channel]["coeffs"][offset - 0x10] = arith.to_signed(data, 6)
            else:
                key, mask = shadow_field[name]
                self.shadow[channel][key] = data & mask
        elif name == "STATUS":
            if data & 0x2:
                self.late[channel] = 0
            if data & 0x4:
                self.rejected[channel] = 0
            if data & 0x18:
                self.clears[self.epoch][channel].append((self.number, time, data & 0x18))

    def read(self, address, time):
        channel, name = register_name(address)
        if name is None:
            return 0
        if name == "ID":
            return ID_VALUE
        if name == "CONFIG":
            return self.taps
        if name == "UNKNOWN_COUNT":
            return self.unknown
        if name == "TRUNCATED_COUNT":
            return self.truncated
        if name == "SCRATCH":
            return self.scratch
        shadow = self.shadow[channel]
        offset = address & 0xFF
        if name == "CONTROL":
            return shadow["enable"]
        if name == "THRESHOLD":
            return shadow["threshold"]
        if name == "GAP":
            return shadow["gap"]
        if name == "SPEED_K":
            return shadow["k"]
        if name == "COEFF":
            tap = offset - 0x10
            return shadow["coeffs"][tap] & 0x3F if tap < self.taps else 0
        if name == "STATUS":
            landing = self.late_landing[channel]
            unsure = 0
            if not RELEASE["late_flag_checked"] and landing is not None and (landing < 0 or time <= landing):
                unsure = 0x2
            return ("status", int(self.is_pending(channel, time)) | (self.late[channel] << 1)
                    | (self.rejected[channel] << 2), unsure)
        if name == "COMMIT_INDEX":
            return self.commit_index[channel]
        if name.startswith("ACTIVE_"):
            active = self.active(channel, time)
            return {"ACTIVE_CONTROL": active.enable, "ACTIVE_THRESHOLD": active.threshold,
                    "ACTIVE_GAP": active.gap, "ACTIVE_K": active.k}[name]
        return ("datapath", name)

    def run(self, schedule):
        events = []
        for number, time, word, may_lose in schedule:
            events.append((time, 2, number, word, may_lose))
        for first, stop in self.servo_pulses:
            events.append((first + 2, 0, -1, 0, False))
        for first, stop in self.fabric_pulses:
            events.append((first + 6, 1, -1, 0, False))
        for time, order, number, word, may_lose in sorted(events, key=lambda e: (e[0], e[1], e[2])):
            if order == 0:
                self.reset_servo()
                self.epoch += 1
            elif order == 1:
                self.reset_parser()
            else:
                self.handle(number, word, time, may_lose)


# SCHEDULE OF INBOUND WORDS

def reset_windows(servo_pulses, fabric_pulses):
    # (start, guard, stop): a word offered before guard may already sit in
    # the inbound FIFO when the reset starts, and a word offered between
    # start and stop waits until the reset is over.
    windows = []
    for first, stop in servo_pulses:
        windows.append((first + 2, first + 10, stop + 3))
    for first, stop in fabric_pulses:
        windows.append((first, first, stop + 6))
    return windows


def stall_window(case):
    if case.ready_mode == 2:
        return case.ready_params
    if case.ready_mode == 1:
        raise FragileCase("pseudo-random fab_out_ready is not supported by the generator")
    return None


def schedule_words(case, servo_pulses, fabric_pulses):
    windows = reset_windows(servo_pulses, fabric_pulses)
    stall = stall_window(case)
    driver = [0, 0]
    decoder = [0, 0]
    responses_done = [0, 0]
    handled_before = [0, 0]
    schedule = []
    for number, op in enumerate(case.ops):
        if op.code == 2:
            driver = [max(d, op.at) for d in driver]
            continue
        if op.code == 3:
            driver = [max(driver[0], responses_done[0]), max(driver[1], responses_done[1] + DELIVER)]
            continue

        offered = [max(driver[0], op.at), max(driver[1], op.at)]
        for start, guard, stop in windows:
            if offered[0] < guard and max(offered[1] + DELAY_HI, decoder[1]) >= start - 2:
                if not op.may_lose:
                    raise FragileCase(f"word {number} (at {op.at}) may be caught by the reset at {start}")
            for side in (0, 1):
                if start - 2 <= offered[side] <= stop:
                    offered[side] = stop + (1 if side == 0 else READY_RISE)
        handled = [max(offered[0] + DELAY_LO, decoder[0]), max(offered[1] + DELAY_HI, decoder[1])]

        word = op.word
        opcode = (word >> 56) & 0x3F if word >> 62 == 2 else 0
        count = (word >> 16) & 0x1FF if opcode == 0x04 else 0
        if opcode == 0x02:
            cost = [1, 8]
        elif opcode == 0x04 and 0 < count <= 256:
            cost = [count, RATE_HI * count + DELIVER]
        else:
            cost = [1, 4]
        answers = opcode == 0x02 or cost[0] > 1
        if answers and stall is not None and stall[0] - 20 <= handled[1] + cost[1] and handled[1] <= stall[1]:
            cost[1] = max(cost[1], stall[1] + cost[1] + DELIVER - handled[1])
        decoder = [handled[0] + cost[0], handled[1] + cost[1]]
        if answers:
            responses_done = [max(responses_done[0], decoder[0]), max(responses_done[1], decoder[1] + DELIVER)]
        # The inbound FIFO holds at least two words, so a word is taken at
        # the latest when the word before the previous one has been handled.
        driver = [offered[0] + 1, max(offered[1] + 2, handled_before[1] + 4)]
        handled_before = handled
        schedule.append((number, handled, op.word, op.may_lose))
    return schedule


# EXPECTATION

def counter_at(edges, time, limit=0xFFFF, wrap=False):
    value = int(np.searchsorted(np.asarray(edges, dtype=np.int64), time, side="right"))
    if wrap:
        return value & 0xFFFF
    return min(value, limit)


def sticky_bit(certain_events, possible_events, clears, mask, number, early, late):
    # A clear that was sent before the read acts before it, at a time that
    # is known only within its own bounds. Returns (surely set, maybe set).
    low = high = -1
    for clear_number, clear_low, clear_high, clear_mask in clears:
        if clear_number < number and clear_mask & mask:
            low = clear_low - LIVE_BEFORE
            high = clear_high + LIVE_AFTER
    certain = any(high < e <= early for e in certain_events)
    possible = any(low < e <= late for e in possible_events)
    return certain, possible


def in_windows(edge, windows):
    return any(start <= edge <= stop for start, stop in windows)


class Simulation:
    def __init__(self, case):
        self.case = case
        self.epochs, self.servo_pulses, self.fabric_pulses = build_epochs(case)
        self.stall = stall_window(case)

    def uncertain_windows(self):
        windows = []
        if self.stall is not None:
            windows.append((self.stall[0], self.stall[1] + 60))
        for first, stop in self.servo_pulses:
            windows.append((first + 2 - 40, first + 2))
            windows.append((stop + 3, stop + 3 + 60))
        for first, stop in self.fabric_pulses:
            windows.append((first - 40, stop + 80))
        return windows

    def run(self):
        case = self.case
        schedule = schedule_words(case, self.servo_pulses, self.fabric_pulses)
        controls = []
        for side in (0, 1):
            control = Control(case, self.epochs, self.servo_pulses, self.fabric_pulses)
            control.run([(n, times[side], w, m) for n, times, w, m in schedule])
            controls.append(control)
        self.compare_controls(controls)
        low, high = controls

        self.traces = []
        for number, epoch in enumerate(self.epochs):
            traces = []
            for channel in range(4):
                landings = sorted(low.landings[number][channel], key=lambda item: item[0])
                traces.append(run_channel(channel, epoch.edges[channel], epoch.values[channel],
                                          landings, case.taps))
            self.traces.append(traces)

        self.assemble_reports()
        responses = self.assemble_responses(low, high)
        figure_cycles = int(case.valid.all(axis=1).sum()) if case.workload else 0
        return Expectation(self.reports, responses, figure_cycles)

    def compare_controls(self, controls):
        low, high = controls
        for number in range(len(self.epochs)):
            for channel in range(4):
                a = [(i, s) for i, s, _ in low.landings[number][channel]]
                b = [(i, s) for i, s, _ in high.landings[number][channel]]
                if a != b:
                    raise FragileCase(f"commit landings of channel {channel} depend on fabric timing: {a} {b}")
        if len(low.requests) != len(high.requests):
            raise FragileCase("the number of reads depends on fabric timing")
        for first, second in zip(low.requests, high.requests):
            if first.snapshot != second.snapshot:
                raise FragileCase(f"read of word {first.number} (address {first.address:#06x}) "
                                  f"depends on fabric timing: {first.snapshot} {second.snapshot}")
            first.times.append(second.times[0])
        self.requests = low.requests
        self.clears = []
        for low_epoch, high_epoch in zip(low.clears, high.clears):
            channels = []
            for low_list, high_list in zip(low_epoch, high_epoch):
                if [c[0] for c in low_list] != [c[0] for c in high_list]:
                    raise FragileCase("STATUS clears depend on fabric timing")
                channels.append([(n, t, high_list[i][1], m) for i, (n, t, m) in enumerate(low_list)])
            self.clears.append(channels)

    # REPORT LANES

    def assemble_reports(self):
        windows = self.uncertain_windows()
        self.reports = [[] for _ in range(4)]
        self.drops = [[[] for _ in range(4)] for _ in self.epochs]
        self.maybe_drops = [[[] for _ in range(4)] for _ in self.epochs]
        for number, epoch in enumerate(self.epochs):
            for channel in range(4):
                due = [d for d in self.traces[number][channel].due if d[0] < epoch.end]
                written, dropped = resolve_lane(due)
                self.drops[number][channel] += dropped
                stall_writes = []
                for edge, kind, word, trigger in written:
                    flag = 1 if in_windows(edge, windows) else 0
                    tag = (edge - epoch.release) & MASK24
                    self.reports[channel].append((flag, (trigger - epoch.release) & MASK24, word | tag))
                    if flag:
                        self.maybe_drops[number][channel].append(edge)
                        if self.stall and self.stall[0] + 60 <= edge <= self.stall[1] - 10:
                            stall_writes.append(edge)
                self.drops[number][channel] += stall_writes[LANE_SLACK:]
                self.drops[number][channel].sort()

    # RESPONSES

    def assemble_responses(self, low, high):
        responses = []
        reset_times = [first + 2 for first, _ in self.servo_pulses]
        reset_times += [first + 6 for first, _ in self.fabric_pulses]
        for request in self.requests:
            if request.kind == "register":
                responses += self.register_response(request, reset_times)
            else:
                responses += self.history_responses(request, reset_times)
        return responses

    def fate(self, request, first, last, reset_times):
        early, late = request.times
        result = "normal"
        for reset in reset_times:
            if early > reset + 10 or last + DELIVER < reset:
                continue
            if late < reset and first > reset + 10:
                return "omitted"
            result = "optional"
        return result

    def register_response(self, request, reset_times):
        address = request.address
        header = address << 32
        early, late = request.times
        fate = self.fate(request, early, late + 8, reset_times)
        optional = request.may_lose or fate != "normal"
        if optional and not request.may_lose:
            raise FragileCase(f"register read of word {request.number} may be lost to a reset")

        value = request.snapshot
        channel, name = register_name(address)
        if isinstance(value, int):
            return [(3 if optional else 0, header | value, 0)]
        if value[0] == "either":
            if optional:
                raise FragileCase("an optional read of an order-free value")
            return [(2, header | value[1], header | value[2])]

        epoch = request.epoch
        traces = self.traces[epoch][channel]
        edges = self.epochs[epoch].edges[channel]
        clears = self.clears[epoch][channel]
        times = (early - LIVE_BEFORE, late + LIVE_AFTER)
        if value[0] == "status":
            drops = self.drops[epoch][channel]
            error = sticky_bit(traces.error_edges, traces.error_edges, clears, 0x10, request.number, *times)
            overflow = sticky_bit(drops, drops + self.maybe_drops[epoch][channel], clears, 0x08,
                                  request.number, *times)
            bits = value[1] | (overflow[0] << 3) | (error[0] << 4)
            uncertain = ((overflow[0] != overflow[1]) << 3) | ((error[0] != error[1]) << 4) | value[2]
            bits &= ~uncertain
            if uncertain:
                if optional:
                    raise FragileCase("an optional read of an order-free value")
                return [(4, header | bits, 0xFFFFFFFFFFFFFFFF & ~uncertain)]
            return [(3 if optional else 0, header | bits, 0)]

        name = value[1]
        if name == "SAMPLE_COUNT":
            values = [counter_at(edges, t, limit=MASK24) for t in times]
        elif name == "PEAK_COUNT":
            values = [counter_at(traces.peak_edges, t, wrap=True) for t in times]
        elif name == "HISTORY_FILL":
            values = [counter_at(traces.peak_edges, t, limit=256) for t in times]
        elif name == "FRAME_COUNT":
            values = [counter_at(traces.frame_edges, t) for t in times]
        elif name == "FRAME_ERROR_COUNT":
            values = [counter_at(traces.error_edges, t) for t in times]
        elif name == "DROP_COUNT":
            certain = self.drops[epoch][channel]
            maybe = sorted(certain + self.maybe_drops[epoch][channel])
            values = [counter_at(certain, times[0]), counter_at(maybe, times[1])]
        else:
            raise AssertionError(name)
        if values[0] == values[1]:
            return [(3 if optional else 0, header | values[0], 0)]
        if optional:
            raise FragileCase("an optional read of a live register")
        return [(1, header | values[0], header | values[1])]

    def history_responses(self, request, reset_times):
        epoch = request.epoch
        channel = request.channel
        writes = self.traces[epoch][channel].writes
        early, late = request.times
        responses = []
        for ordinal in range(request.count):
            slot = (request.start + ordinal) & 0xFF
            first = early + ordinal
            last = late + RATE_HI * ordinal + DELIVER
            if self.stall and last >= self.stall[0] - 20 and early <= self.stall[1]:
                last = max(last, self.stall[1] + RATE_HI * ordinal + 2 * DELIVER)

            old = None
            new = []
            for number, (edge, record) in enumerate(writes):
                if number % 256 != slot:
                    continue
                if edge + WRITE_SLACK < first:
                    old = record
                elif edge <= last:
                    new.append(record)
            values = []
            for record in [old] + new:
                if record is None:
                    word = (1 << 60) | (channel << 58) | (slot << 50) | (1 << 49)
                else:
                    word = (1 << 60) | (channel << 58) | (slot << 50) | record
                if word not in values:
                    values.append(word)
            if len(values) > 2:
                raise FragileCase(f"history slot {slot} of channel {channel} is written twice during its read")

            fate = self.fate(request, first, last, reset_times)
            if fate == "omitted":
                continue
            if fate == "optional" or request.may_lose:
                if len(values) > 1:
                    raise FragileCase(f"history slot {slot} is both order-free and optional")
                responses.append((3, values[0], 0))
            elif len(values) == 2:
                responses.append((2, values[0], values[1]))
            else:
                responses.append((0, values[0], 0))
        return responses


def resolve_lane(due):
    # One word enters the lane per edge. Waiting words sit in a holding
    # register of their own kind, and a word whose holding register is still
    # full is dropped.
    pending = sorted(due, key=lambda d: (d[0], d[1]))
    holding = {}
    written = []
    dropped = []
    position = 0
    edge = pending[0][0] if pending else 0
    while position < len(pending) or holding:
        if not holding:
            edge = max(edge, pending[position][0])
        arrivals = []
        while position < len(pending) and pending[position][0] == edge:
            arrivals.append(pending[position])
            position += 1
        for item in arrivals:
            kind = item[1]
            if kind in holding:
                dropped.append(edge)
            else:
                holding[kind] = item
        kind = min(holding)
        _, _, word, trigger = holding.pop(kind)
        written.append((edge, kind, word, trigger))
        edge += 1
    return written, dropped


def simulate(case):
    return Simulation(case).run()
