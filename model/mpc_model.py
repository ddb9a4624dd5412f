# =============================================================================
# mpc_model.py
# Bit-exact model of the controller, sample by sample
# =============================================================================

from dataclasses import dataclass
from dataclasses import field

import numpy as np

LANES = 4
CANDIDATES = 64
SEQUENCES = CANDIDATES * CANDIDATES
LEGS = 6
PHASES = 6
COMPONENTS = 4
LATENCY_CYCLES = 64 * -(-CANDIDATES // LANES) + 76

# read slot n carries phase SLOT_PHASE[n], slot 6 the DC link
SLOT_PHASE = (0, 3, 1, 4, 2, 5)
DC_LINK_SLOT = 6

# coefficient bank words
WORD_OFFSETS = 12
WORD_MODEL = 15
WORD_BACK_EMF = 16
WORD_REFERENCE = 17
WORD_THRESHOLDS = 18
WORD_WEIGHT = 20

# capture record fields
FLAG_DISCARDED = 1
FLAG_TRIP = 2

# =============================================================================
# Arithmetic
# =============================================================================


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack16(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack16(word, count):
    return tuple(signed16(word >> (16 * position)) for position in range(count))


def add_angle(angle, delta):
    return (angle + delta) & 0xFFFF


def period_min(conv):
    return conv + 7 + LATENCY_CYCLES // 4


# =============================================================================
# Tables
# =============================================================================


@dataclass
class Coefficients:
    matrix: list
    offsets: list
    a_ab: int
    a_xy: int
    e_d: int
    e_q: int
    ref_d: int
    ref_q: int
    thresholds: list
    weight: int
    dmin: int

    @property
    def model_terms(self):
        return (self.a_ab, self.a_ab, self.a_xy, self.a_xy)


def coefficient_bank(words):
    matrix = [[0] * PHASES for component in range(COMPONENTS)]
    for phase in range(PHASES):
        matrix[0][phase], matrix[1][phase] = unpack16(words[2 * phase], 2)
        matrix[2][phase], matrix[3][phase] = unpack16(words[2 * phase + 1], 2)

    offsets = []
    for pair in range(3):
        offsets.extend(unpack16(words[WORD_OFFSETS + pair], 2))

    a_ab, a_xy = unpack16(words[WORD_MODEL], 2)
    e_d, e_q = unpack16(words[WORD_BACK_EMF], 2)
    ref_d, ref_q = unpack16(words[WORD_REFERENCE], 2)

    thresholds = [
        bits(words[WORD_THRESHOLDS], 15, 0),
        bits(words[WORD_THRESHOLDS], 31, 16),
        bits(words[WORD_THRESHOLDS + 1], 15, 0),
    ]

    weight = bits(words[WORD_WEIGHT], 3, 0)
    dmin = bits(words[WORD_WEIGHT], 15, 8)

    return Coefficients(matrix, offsets, a_ab, a_xy, e_d, e_q, ref_d, ref_q, thresholds, weight, dmin)


@dataclass
class Tables:
    candidates: list
    duties: list
    sincos: list
    bank: list

    def increments(self, band):
        rows = [unpack16(self.candidates[64 * band + index], 4) for index in range(CANDIDATES)]
        return np.array(rows, dtype=np.int64)

    def increment(self, band, index):
        return unpack16(self.candidates[64 * band + index], 4)

    def duty_word(self, band, index):
        return self.duties[64 * band + index]


@dataclass
class Registers:
    period: int = 316
    conv: int = 34
    deadtime: int = 2
    minpulse: int = 2
    enc_ctrl: int = 0
    angle_step: int = 64
    angle_offset: int = 0
    irq_enable: int = 0
    ctrl: int = 0


# =============================================================================
# Front end
# =============================================================================


def phase_currents(adc_words, offsets):
    currents = [0] * PHASES
    for slot, phase in enumerate(SLOT_PHASE):
        currents[phase] = signed16(adc_words[slot]) - offsets[phase]
    return currents


def measured_state(currents, matrix):
    return tuple(
        sat16(sum(matrix[component][phase] * currents[phase] for phase in range(PHASES)) >> 14)
        for component in range(COMPONENTS)
    )


def dc_link_band(word, thresholds):
    return sum(1 for threshold in thresholds if word >= threshold)


def speed(theta0, previous_theta):
    if previous_theta is None:
        return 0
    return signed16(theta0 - previous_theta)


def rotate(d, q, angle, sincos):
    word = sincos[angle >> 8]
    cosine = signed16(word)
    sine = signed16(word >> 16)
    alpha = sat16((cosine * d - sine * q) >> 14)
    beta = sat16((sine * d + cosine * q) >> 14)
    return (alpha, beta)


def base(x, e, model_terms):
    return tuple(sat16(((model_terms[j] * x[j]) >> 14) + e[j]) for j in range(COMPONENTS))


def state_update(x, e, d, model_terms):
    predicted = base(x, e, model_terms)
    return tuple(sat16(predicted[j] + d[j]) for j in range(COMPONENTS))


def with_zero_xy(vector):
    return (vector[0], vector[1], 0, 0)


@dataclass
class FrontEnd:
    x0: tuple
    band: int
    omega: int
    e0: tuple
    e1: tuple
    e2: tuple
    ref2: tuple
    ref3: tuple
    x1: tuple
    base1: tuple


def front_end(adc_words, theta0, previous_theta, applied_increment, coefficients, sincos):
    currents = phase_currents(adc_words, coefficients.offsets)
    x0 = measured_state(currents, coefficients.matrix)
    band = dc_link_band(adc_words[DC_LINK_SLOT], coefficients.thresholds)
    omega = speed(theta0, previous_theta)

    # five rotations
    e_d = coefficients.e_d
    e_q = coefficients.e_q
    e0 = with_zero_xy(rotate(e_d, e_q, theta0, sincos))
    e1 = with_zero_xy(rotate(e_d, e_q, add_angle(theta0, omega), sincos))
    e2 = with_zero_xy(rotate(e_d, e_q, add_angle(theta0, 2 * omega), sincos))
    ref2 = rotate(coefficients.ref_d, coefficients.ref_q, add_angle(theta0, 2 * omega), sincos)
    ref3 = rotate(coefficients.ref_d, coefficients.ref_q, add_angle(theta0, 3 * omega), sincos)

    # delay compensation
    terms = coefficients.model_terms
    x1 = state_update(x0, e0, applied_increment, terms)
    base1 = base(x1, e1, terms)

    return FrontEnd(x0, band, omega, e0, e1, e2, ref2, ref3, x1, base1)


# =============================================================================
# Sequence evaluation
# =============================================================================


def cost(x, ref, weight):
    ea = (x[0] - ref[0]) >> 7
    eb = (x[1] - ref[1]) >> 7
    ex = x[2] >> 7
    ey = x[3] >> 7
    return ((weight * (ea * ea + eb * eb)) >> 2) + ex * ex + ey * ey


def sequence_cost(c1, c2, front, increments, coefficients):
    terms = coefficients.model_terms
    first = tuple(int(value) for value in increments[c1])
    second = tuple(int(value) for value in increments[c2])
    x2 = tuple(sat16(front.base1[j] + first[j]) for j in range(COMPONENTS))
    b = base(x2, front.e2, terms)
    x3 = tuple(sat16(b[j] + second[j]) for j in range(COMPONENTS))
    weight = coefficients.weight
    return cost(x2, front.ref2, weight) + cost(x3, front.ref3, weight)


def array_cost(x, ref, weight):
    ea = (x[..., 0] - ref[0]) >> 7
    eb = (x[..., 1] - ref[1]) >> 7
    ex = x[..., 2] >> 7
    ey = x[..., 3] >> 7
    return ((weight * (ea * ea + eb * eb)) >> 2) + ex * ex + ey * ey


def evaluate_sequences(front, increments, coefficients):
    terms = np.array(coefficients.model_terms, dtype=np.int64)
    base1 = np.array(front.base1, dtype=np.int64)
    e2 = np.array(front.e2, dtype=np.int64)
    weight = coefficients.weight

    # step 1 per first candidate
    x2 = sat16(base1[None, :] + increments)
    b = sat16(((terms[None, :] * x2) >> 14) + e2[None, :])

    # step 2 per sequence
    x3 = sat16(b[:, None, :] + increments[None, :, :])
    first_costs = array_cost(x2, front.ref2, weight)
    second_costs = array_cost(x3, front.ref3, weight)
    return (first_costs[:, None] + second_costs).reshape(SEQUENCES)


def select_winner(costs):
    # argmin returns the first, so the lowest index, of equal minima
    return int(np.argmin(costs))


def lane_minima(costs):
    by_first = costs.reshape(CANDIDATES, CANDIDATES)
    minima = []
    for lane in range(LANES):
        firsts = np.arange(lane, CANDIDATES, LANES)
        lane_costs = by_first[firsts]
        best = int(lane_costs.min())
        rows, columns = np.nonzero(lane_costs == best)
        ties = sorted(int(firsts[row]) * CANDIDATES + int(column) for row, column in zip(rows, columns))
        minima.append((best, ties))
    return minima


# =============================================================================
# Duty solver
# =============================================================================


def is_virtual(duty_word):
    return bits(duty_word, 31, 31) == 1


def reciprocal(duty_word):
    return bits(duty_word, 30, 16)


def unclamped_duty(duty_word, increment, ref2, base1):
    dot = (ref2[0] - base1[0]) * increment[0] + (ref2[1] - base1[1]) * increment[1]
    return (dot * reciprocal(duty_word)) >> 23


def solve_duty(duty_word, increment, ref2, base1, dmin):
    if not is_virtual(duty_word):
        return 256, tuple(increment)
    q = unclamped_duty(duty_word, increment, ref2, base1)
    duty = min(max(q, dmin), 256)
    applied = tuple((duty * increment[j]) >> 8 for j in range(COMPONENTS))
    return duty, applied


# =============================================================================
# PWM
# =============================================================================

NO_INTERVAL = (0, 0)
ZERO_VECTOR = (NO_INTERVAL,) * LEGS


def switching_states(duty_word):
    return bits(duty_word, 15, 10), bits(duty_word, 9, 4), bits(duty_word, 3, 0)


def normalized(start, end):
    if end <= start:
        return NO_INTERVAL
    return (start, end)


def leg_intervals(duty_word, duty, period):
    state_a, state_b, share = switching_states(duty_word)
    if not is_virtual(duty_word):
        return tuple((0, period) if (state_a >> leg) & 1 else NO_INTERVAL for leg in range(LEGS))

    active = (duty * period) >> 8
    split = (share * active) >> 4
    intervals = []
    for leg in range(LEGS):
        in_a = (state_a >> leg) & 1
        in_b = (state_b >> leg) & 1
        if in_a and in_b:
            intervals.append(normalized(0, active))
        elif in_a:
            intervals.append(normalized(0, split))
        elif in_b:
            intervals.append(normalized(split, active))
        else:
            intervals.append(NO_INTERVAL)
    return tuple(intervals)


def minimum_pulse(interval, period, minpulse):
    length = interval[1] - interval[0]
    if 0 < length < minpulse:
        return NO_INTERVAL
    if length > 0 and period - length < minpulse:
        return (0, period)
    return interval


def applied_intervals(duty_word, duty, period, minpulse):
    return tuple(minimum_pulse(interval, period, minpulse) for interval in leg_intervals(duty_word, duty, period))


# =============================================================================
# Encoder
# =============================================================================


def advance_angle(angle, transitions, angle_step, enc_ctrl):
    direction = -1 if enc_ctrl & 2 else 1
    return (angle + direction * transitions * angle_step) & 0xFFFF


# =============================================================================
# Capture record
# =============================================================================


def state_word(x0):
    return pack16(x0)


def decision_word(c1, c2, duty, band, virtual, total_cost, theta0, count):
    word = c1 & 0x3F
    word |= (c2 & 0x3F) << 6
    word |= (duty & 0x1FF) << 12
    word |= (band & 0x3) << 21
    word |= (1 if virtual else 0) << 23
    word |= (total_cost & 0xFFFFFF) << 24
    word |= ((theta0 >> 8) & 0xFF) << 48
    word |= (count & 0xFF) << 56
    return word


# =============================================================================
# Sample sequence
# =============================================================================


@dataclass
class SampleResult:
    count: int
    theta0: int
    front: FrontEnd
    costs: np.ndarray
    c1: int
    c2: int
    total_cost: int
    virtual: bool
    q: int
    duty: int
    raw_intervals: tuple
    shaped_intervals: tuple
    words: tuple
    increment: tuple
    intervals: tuple
    flags: int

    def expect_line(self):
        text = "%016X%016X%016X" % (self.words[0], self.words[1], pack16(self.increment))
        for start, end in self.intervals:
            text += "%04X%04X" % (start, end)
        return text + "%X" % self.flags


@dataclass
class Controller:
    tables: Tables
    registers: Registers
    coefficients: Coefficients = field(init=False)
    count: int = 0
    previous_theta: int = None
    increment: tuple = (0, 0, 0, 0)
    intervals: tuple = ZERO_VECTOR
    discards: int = 0
    overrun: bool = False
    tripped: bool = False

    def __post_init__(self):
        self.coefficients = coefficient_bank(self.tables.bank)

    def sample(self, adc_words, theta0, force_overrun=0):
        if self.tripped:
            raise RuntimeError("no sample follows a trip")
        if force_overrun:
            self.discards = force_overrun

        coefficients = self.coefficients
        front = front_end(adc_words, theta0, self.previous_theta, self.increment, coefficients, self.tables.sincos)
        increments = self.tables.increments(front.band)

        # evaluation and selection
        costs = evaluate_sequences(front, increments, coefficients)
        winner = select_winner(costs)
        c1 = winner // CANDIDATES
        c2 = winner % CANDIDATES
        total_cost = int(costs[winner])

        # duty solver
        duty_word = self.tables.duty_word(front.band, c1)
        first = self.tables.increment(front.band, c1)
        virtual = is_virtual(duty_word)
        q = unclamped_duty(duty_word, first, front.ref2, front.base1) if virtual else 256
        duty, increment = solve_duty(duty_word, first, front.ref2, front.base1, coefficients.dmin)
        period = self.registers.period
        raw = leg_intervals(duty_word, duty, period)
        shaped = applied_intervals(duty_word, duty, period, self.registers.minpulse)
        intervals = shaped

        words = (
            state_word(front.x0),
            decision_word(c1, c2, duty, front.band, virtual, total_cost, theta0, self.count),
        )

        # carrier start that applies the decision
        flags = 0
        if self.discards:
            self.discards -= 1
            flags |= FLAG_DISCARDED
            if self.overrun:
                flags |= FLAG_TRIP
                self.tripped = True
                increment = (0, 0, 0, 0)
                intervals = ZERO_VECTOR
            else:
                increment = self.increment
                intervals = self.intervals
            self.overrun = True
        else:
            self.overrun = False

        result = SampleResult(
            self.count, theta0, front, costs, c1, c2, total_cost, virtual, q, duty, raw, shaped, words,
            increment, intervals, flags,
        )
        self.count += 1
        self.previous_theta = theta0
        self.increment = increment
        self.intervals = intervals
        return result


# =============================================================================
# Case files
# =============================================================================

REGISTER_FIELDS = {
    0x01: "ctrl",
    0x03: "irq_enable",
    0x04: "period",
    0x05: "conv",
    0x06: "deadtime",
    0x07: "minpulse",
    0x08: "enc_ctrl",
    0x09: "angle_step",
    0x0A: "angle_offset",
}


def read_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            lines.append(line)
    return lines


def read_words(path):
    return [int(line, 16) for line in read_lines(path)]


def read_registers(path):
    registers = Registers()
    for line in read_lines(path):
        index, value = line.split()
        setattr(registers, REGISTER_FIELDS[int(index, 16)], int(value, 16))
    return registers


def parse_sample_line(line):
    if len(line) != 33:
        raise ValueError("sample line of %d digits" % len(line))
    adc_words = [int(line[4 * slot:4 * slot + 4], 16) for slot in range(7)]
    transitions = signed16(int(line[28:32], 16))
    force_overrun = int(line[32], 16)
    return adc_words, transitions, force_overrun


def replay(directory):
    tables = Tables(
        read_words(directory / "cand.hex"),
        read_words(directory / "duty.hex"),
        read_words(directory / "sincos.hex"),
        read_words(directory / "coef.hex"),
    )
    registers = read_registers(directory / "regs.hex")
    controller = Controller(tables, registers)

    # ANGLE is zero when RUN is set
    angle = 0
    lines = []
    for line in read_lines(directory / "samples.hex"):
        adc_words, transitions, force_overrun = parse_sample_line(line)
        result = controller.sample(adc_words, angle, force_overrun)
        lines.append(result.expect_line())
        angle = advance_angle(angle, transitions, registers.angle_step, registers.enc_ctrl)
    return lines
