# ============================================================
# tfoe_model.py : bit-exact reference model of TFOE
# ============================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ------------------------------------------------------------
# Sizes
# ------------------------------------------------------------

LANES = 7
HYPOTHESES = 128
FREQUENCIES = 16
OCCASIONS = 4
CARRIERS = 4
MAX_POINTS = 4
SUBCARRIERS = 768
BEATS = 384

# ------------------------------------------------------------
# Register map
# ------------------------------------------------------------

ADDRESS_ID = 0x00
ADDRESS_CTRL = 0x01
ADDRESS_COMMAND = 0x02
ADDRESS_STATUS = 0x03
ADDRESS_IRQ_STATUS = 0x04
ADDRESS_IRQ_ENABLE = 0x05
ADDRESS_SET_COUNT = 0x06
ADDRESS_DROP_COUNT = 0x07

ID_BASE = 0x54460100
CTRL_RESET = 0x00000422
IRQ_ENABLE_RESET = 0x00000001

FRAME_ERROR = 0x1
SET_DONE = 0x2

STATUS_DISCARDING = 0x1
STATUS_SET_OPEN = 0x2


# ------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def passes(lanes):
    return -(-HYPOTHESES // lanes)


# ------------------------------------------------------------
# Beat format
# ------------------------------------------------------------

def unpack_beat(data):
    low = data & 0xFFFFFFFF
    high = (data >> 32) & 0xFFFFFFFF
    return [(signed(word, 16), signed(word >> 16, 16)) for word in (low, high)]


def pack_beat(first, second):
    words = [(re & 0xFFFF) | ((im & 0xFFFF) << 16) for re, im in (first, second)]
    return words[0] | (words[1] << 32)


def pack_side(point, occasion, last, carrier):
    return point | (occasion << 2) | (int(last) << 4) | (carrier << 5)


# ------------------------------------------------------------
# Block exponent
# ------------------------------------------------------------

def block_exponent(components):
    bits = 0
    for x in components:
        sign = 0xFFFF if x < 0 else 0
        bits |= ((x & 0xFFFF) ^ sign) & 0x7FFF
    return 15 - bits.bit_length()


def point_exponent(estimates):
    return block_exponent([part for estimate in estimates for part in estimate])


# ------------------------------------------------------------
# Conjugate product
# ------------------------------------------------------------

def conj_product(a, b, ea, eb):
    ar, ai = a[0] << ea, a[1] << ea
    br, bi = b[0] << eb, b[1] << eb
    pr = ar * br + ai * bi
    pi = ai * br - ar * bi
    return sat16((pr + (1 << 15)) >> 16), sat16((pi + (1 << 15)) >> 16)


def pair_products(point, reference, e_point, e_reference):
    return [conj_product(a, b, e_point, e_reference) for a, b in zip(point, reference)]


# ------------------------------------------------------------
# Sine table and lane
# ------------------------------------------------------------

QUARTER_SINE = [round_half_away(2047 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]


def sine(phase):
    quadrant = (phase >> 8) & 3
    index = phase & 0xFF
    if quadrant == 0:
        return QUARTER_SINE[index]
    if quadrant == 1:
        return QUARTER_SINE[256 - index]
    if quadrant == 2:
        return -QUARTER_SINE[index]
    return -QUARTER_SINE[256 - index]


def cosine(phase):
    return sine((phase + 256) % 1024)


SINE_TABLE = np.array([sine(phase) for phase in range(1024)], dtype=np.int64)
COSINE_TABLE = np.array([cosine(phase) for phase in range(1024)], dtype=np.int64)
SUBCARRIER_INDEX = np.arange(SUBCARRIERS, dtype=np.int64)


def lane_phase(d):
    return (SUBCARRIER_INDEX * (d - 64)) % 1024


def lane_accumulate(products, d):
    products = np.asarray(products, dtype=np.int64)
    pr = products[:, 0]
    pi = products[:, 1]
    phase = lane_phase(d)
    s = SINE_TABLE[phase]
    c = COSINE_TABLE[phase]
    tr = pr * c - pi * s
    ti = pr * s + pi * c
    ar = int(((tr + (1 << 13)) >> 14).sum())
    ai = int(((ti + (1 << 13)) >> 14).sum())
    assert -(1 << 23) <= ar < (1 << 23) and -(1 << 23) <= ai < (1 << 23)
    return ar, ai


def entry(accumulator):
    return accumulator[0] >> 7, accumulator[1] >> 7


def correlate(products, lanes=LANES):
    entries = [None] * HYPOTHESES
    for step in range(passes(lanes)):
        for lane in range(lanes):
            d = step * lanes + lane
            if d < HYPOTHESES:
                entries[d] = entry(lane_accumulate(products, d))
    return entries


# ------------------------------------------------------------
# Occasion combiner
# ------------------------------------------------------------

TWIDDLES = [
    (round_half_away(2048 * math.cos(2 * math.pi * m / 16)),
     round_half_away(2048 * math.sin(2 * math.pi * m / 16)))
    for m in range(16)
]


def align(entries, scales):
    smallest = min(scales)
    return [(er >> (scale - smallest), ei >> (scale - smallest))
            for (er, ei), scale in zip(entries, scales)]


def combine_sums(entries, scales):
    aligned = align(entries, scales)
    sums = [None] * FREQUENCIES

    for b in range(4):
        rotated = []
        for o, (er, ei) in enumerate(aligned):
            tc, ts = TWIDDLES[((b + 8) * o) % 16]
            rotated.append(((er * tc + ei * ts + (1 << 10)) >> 11,
                            (ei * tc - er * ts + (1 << 10)) >> 11))

        for a in range(4):
            sr = 0
            si = 0
            for o, (rr, ri) in enumerate(rotated):
                for _ in range((a * o) % 4):
                    rr, ri = ri, -rr
                sr += rr
                si += ri
            assert -(1 << 19) <= sr < (1 << 19) and -(1 << 19) <= si < (1 << 19)
            sums[4 * a + b] = (sr, si)

    return sums


def magnitude(sr, si):
    large = max(abs(sr), abs(si))
    small = min(abs(sr), abs(si))
    return large + ((3 * small) >> 3)


def amplitude(sr, si):
    return math.isqrt(sr * sr + si * si)


def combine(entries, scales):
    return [magnitude(sr, si) for sr, si in combine_sums(entries, scales)]


def spectrum_map(entries_by_occasion, scales):
    return [combine_sums([entries[d] for entries in entries_by_occasion], scales)
            for d in range(HYPOTHESES)]


def magnitude_map(spectra):
    return [[magnitude(sr, si) for sr, si in row] for row in spectra]


# ------------------------------------------------------------
# Peak search
# ------------------------------------------------------------

@dataclass
class Measurement:
    peak_delay: int
    peak_frequency: int
    time: int
    freq: int
    quality: int
    flat: bool


def fraction(scale, numerator, denominator):
    rounded = (2 * scale * abs(numerator) + denominator) // (2 * denominator)
    rounded = min(scale, rounded)
    return -rounded if numerator < 0 else rounded


def peak_search(spectra):
    magnitudes = magnitude_map(spectra)

    peak_delay = 0
    peak_frequency = 0
    for d in range(HYPOTHESES):
        for f in range(FREQUENCIES):
            if magnitudes[d][f] > magnitudes[peak_delay][peak_frequency]:
                peak_delay = d
                peak_frequency = f

    def fit_value(d, f):
        return amplitude(*spectra[d][f % FREQUENCIES])

    peak = fit_value(peak_delay, peak_frequency)
    below_f = fit_value(peak_delay, peak_frequency - 1)
    above_f = fit_value(peak_delay, peak_frequency + 1)
    denominator_f = 2 * (2 * peak - below_f - above_f)
    numerator_f = above_f - below_f

    interior = 0 < peak_delay < HYPOTHESES - 1
    denominator_d = 0
    numerator_d = 0
    if interior:
        below_d = fit_value(peak_delay - 1, peak_frequency)
        above_d = fit_value(peak_delay + 1, peak_frequency)
        denominator_d = 2 * (2 * peak - below_d - above_d)
        numerator_d = above_d - below_d

    flat = denominator_f <= 0 or (interior and denominator_d <= 0)

    time_fraction = 0
    freq_fraction = 0
    if not flat:
        freq_fraction = fraction(64, numerator_f, denominator_f)
        if interior:
            time_fraction = fraction(8, numerator_d, denominator_d)

    time = 8 * (peak_delay - 64) + time_fraction
    freq = (64 * (peak_frequency - 8) + freq_fraction) % 1024

    quality = 0
    if not flat:
        total = sum(sum(row) for row in magnitudes)
        quality = min(255, magnitudes[peak_delay][peak_frequency] * 4096 // total)

    return Measurement(peak_delay, peak_frequency, time, freq, quality, flat)


# ------------------------------------------------------------
# Tracking filter
# ------------------------------------------------------------

@dataclass
class FilterState:
    valid: bool = False
    time_state: int = 0
    freq_state: int = 0


def filter_update(state, measurement, time_shift, freq_shift):
    if measurement.flat:
        return state

    time_target = 256 * measurement.time
    freq_target = 256 * measurement.freq
    if not state.valid:
        return FilterState(True, time_target, freq_target)

    time_state = state.time_state + ((time_target - state.time_state) >> time_shift)
    difference = signed(freq_target - state.freq_state, 18)
    freq_state = (state.freq_state + (difference >> freq_shift)) % (1 << 18)
    return FilterState(True, time_state, freq_state)


def filter_output(state):
    if not state.valid:
        return 0, 0
    time = (state.time_state + 128) >> 8
    freq = ((state.freq_state + 128) >> 8) % 1024
    return time, freq


# ------------------------------------------------------------
# Report word
# ------------------------------------------------------------

def report_word(carrier, pair, quality, freq, time):
    return ((carrier & 3) << 30) | ((pair & 3) << 28) | ((quality & 0xFF) << 20) \
        | ((freq & 0x3FF) << 10) | (time & 0x3FF)


def split_report(word):
    return {
        "carrier": (word >> 30) & 3,
        "pair": (word >> 28) & 3,
        "quality": (word >> 20) & 0xFF,
        "freq": (word >> 10) & 0x3FF,
        "time": signed(word, 10),
    }


# ------------------------------------------------------------
# One set
# ------------------------------------------------------------

@dataclass
class SetMeasurement:
    exponents: list
    scales: list
    measurements: list


def measure_set(estimates, points, lanes=LANES):
    exponents = [[point_exponent(estimates[o][p]) for p in range(points)]
                 for o in range(OCCASIONS)]
    scales = []
    measurements = []

    for pair in range(1, points):
        pair_scales = [exponents[o][pair] + exponents[o][0] for o in range(OCCASIONS)]
        entries_by_occasion = []
        for o in range(OCCASIONS):
            products = pair_products(estimates[o][pair], estimates[o][0],
                                     exponents[o][pair], exponents[o][0])
            entries_by_occasion.append(correlate(products, lanes))
        scales.append(pair_scales)
        measurements.append(peak_search(spectrum_map(entries_by_occasion, pair_scales)))

    return SetMeasurement(exponents, scales, measurements)


# ------------------------------------------------------------
# Block behaviour
# ------------------------------------------------------------

@dataclass
class SetRecord:
    points: int
    carrier: int
    time_shift: int
    freq_shift: int


@dataclass
class SetResult:
    record: SetRecord
    measured: SetMeasurement
    words: list = field(default_factory=list)


class Estimator:

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.reports = []
        self.sets = []
        self.core_reset()

    # Core reset
    def core_reset(self):
        self.time_shift = CTRL_RESET & 7
        self.freq_shift = (CTRL_RESET >> 4) & 7
        self.points = (CTRL_RESET >> 8) & 7
        self.irq_status = 0
        self.irq_enable = IRQ_ENABLE_RESET
        self.set_count = 0
        self.drop_count = 0
        self.filters = {(carrier, pair): FilterState()
                        for carrier in range(CARRIERS) for pair in range(1, MAX_POINTS)}

        # Ingest leaves reset as if a boundary had just been accepted.
        self.since_boundary = 0
        self.discarding = False
        self.record = None

    # The register-port reset leaves every core register and filter state as it is.
    def reg_reset(self):
        pass

    @property
    def interrupt(self):
        return (self.irq_status & self.irq_enable) != 0

    # Register reads
    def read(self, address):
        if address == ADDRESS_ID:
            return ID_BASE | (self.lanes & 0xFF)
        if address == ADDRESS_CTRL:
            return self.time_shift | (self.freq_shift << 4) | (self.points << 8)
        if address == ADDRESS_STATUS:
            # The model has no timing, so REPORTING reads as it does once every report is taken.
            status = 0
            if self.discarding:
                status |= STATUS_DISCARDING
            if self.record is not None:
                status |= STATUS_SET_OPEN
            return status
        if address == ADDRESS_IRQ_STATUS:
            return self.irq_status
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDRESS_SET_COUNT:
            return self.set_count
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        return 0

    # Register writes
    def write(self, address, data):
        if address == ADDRESS_CTRL:
            self.time_shift = data & 7
            self.freq_shift = (data >> 4) & 7
            points = (data >> 8) & 7
            if 2 <= points <= MAX_POINTS:
                self.points = points
        elif address == ADDRESS_COMMAND:
            if data & 1:
                for key in self.filters:
                    self.filters[key] = FilterState()
        elif address == ADDRESS_IRQ_STATUS:
            self.irq_status &= ~data & (FRAME_ERROR | SET_DONE)
        elif address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & (FRAME_ERROR | SET_DONE)

    # Estimate port
    def beat(self, side, data):
        point = side & 3
        occasion = (side >> 2) & 3
        last = bool((side >> 4) & 1)
        carrier = (side >> 5) & 3

        follows_boundary = self.since_boundary == 0
        self.since_boundary += 1
        if last or self.since_boundary == BEATS:
            self.since_boundary = 0

        if self.record is None:
            if not (follows_boundary and point == 0 and occasion == 0):
                if not self.discarding:
                    self.framing_error()
                return
            self.start_set(carrier)

        # A beat that raises a framing error is discarded, even a point-0,
        # occasion-0 beat after a boundary, and never starts the next set.
        expected_last = self.beat_index == BEATS - 1
        if (point != self.next_point or occasion != self.next_occasion
                or carrier != self.record.carrier or last != expected_last):
            self.framing_error()
            return

        self.estimates[occasion][point].extend(unpack_beat(data))
        self.beat_index += 1
        if not last:
            return

        self.beat_index = 0
        if point < self.record.points - 1:
            self.next_point += 1
        elif occasion < OCCASIONS - 1:
            self.next_point = 0
            self.next_occasion += 1
        else:
            self.finish_set()

    def start_set(self, carrier):
        self.record = SetRecord(self.points, carrier, self.time_shift, self.freq_shift)
        self.discarding = False
        self.next_point = 0
        self.next_occasion = 0
        self.beat_index = 0
        self.estimates = [[[] for _ in range(self.record.points)] for _ in range(OCCASIONS)]

    def framing_error(self):
        self.record = None
        self.discarding = True
        self.irq_status |= FRAME_ERROR
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    def finish_set(self):
        record = self.record
        self.record = None
        measured = measure_set(self.estimates, record.points, self.lanes)
        result = SetResult(record, measured)

        for pair, measurement in enumerate(measured.measurements, start=1):
            key = (record.carrier, pair)
            self.filters[key] = filter_update(self.filters[key], measurement,
                                              record.time_shift, record.freq_shift)
            time, freq = filter_output(self.filters[key])
            result.words.append(report_word(record.carrier, pair, measurement.quality, freq, time))

        self.reports.extend(result.words)
        self.sets.append(result)
        self.set_count = (self.set_count + 1) & 0xFFFF
        self.irq_status |= SET_DONE
