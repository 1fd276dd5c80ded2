#!/usr/bin/env python3
# ============================================================
# gen_cases.py : testbench cases from the reference model
# ============================================================

import argparse
import cmath
import math
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tfoe_model as model  # noqa: E402

# ------------------------------------------------------------
# Stimulus operations
# ------------------------------------------------------------

BEAT = 0x01
WRITE = 0x02
READ = 0x03
WAIT = 0x04
CORE_RESET = 0x05
REG_RESET = 0x06
END = 0x07

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_DIRECTORY = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"


def operation(code, operand=0):
    return f"{code:02x}{operand:018x}"


# ------------------------------------------------------------
# Channel data
# ------------------------------------------------------------

@dataclass
class Offset:
    delay: float
    frequency: float
    phase: float = None


REFERENCE_TAPS = [(0.0, 1.0), (6.4, 0.3), (11.7, 0.18)]
NOISE = 0.02


# Levels sit just above or just below a power of two, so the exponent of a point
# changes between occasions while its amplitude changes by less than 20%.
def point_level(rng, base, step):
    if step:
        return (1 << (14 - base)) * rng.uniform(0.93, 0.99)
    return (1 << (14 - base)) * rng.uniform(1.02, 1.10)


def scale_to(values, level):
    peak = max(max(abs(z.real), abs(z.imag)) for z in values)
    return [z * (level / peak) for z in values]


def quantize(values):
    return [(max(-32767, min(32767, round(z.real))), max(-32767, min(32767, round(z.imag))))
            for z in values]


def channel_set(seed, offsets, bases=None, full_scale=()):
    rng = random.Random(seed)
    points = len(offsets) + 1
    if bases is None:
        bases = [rng.randint(0, 3) for _ in range(points)]
    steps = [[0] * points] + [[rng.randint(0, 1) for _ in range(points)] for _ in range(3)]

    tap_phases = [rng.uniform(0, 2 * math.pi) for _ in REFERENCE_TAPS]
    reference = [
        sum(gain * cmath.exp(1j * (phase - 2 * math.pi * k * delay / 1024))
            for (delay, gain), phase in zip(REFERENCE_TAPS, tap_phases))
        for k in range(model.SUBCARRIERS)
    ]
    rms = math.sqrt(sum(abs(z) ** 2 for z in reference) / len(reference))
    start_phases = [offset.phase if offset and offset.phase is not None
                    else rng.uniform(0, 2 * math.pi) for offset in offsets]

    estimates = []
    for o in range(model.OCCASIONS):
        occasion = []
        for p in range(points):
            offset = offsets[p - 1] if p else Offset(0.0, 0.0, 0.0)
            if offset is None:
                occasion.append([(0, 0)] * model.SUBCARRIERS)
                continue

            rotation = 2 * math.pi * offset.frequency * o / 16 + (start_phases[p - 1] if p else 0.0)
            values = [
                z * cmath.exp(1j * (rotation - 2 * math.pi * k * offset.delay / 1024))
                + complex(rng.gauss(0, NOISE * rms), rng.gauss(0, NOISE * rms))
                for k, z in enumerate(reference)
            ]
            level = point_level(rng, bases[p], steps[o][p])
            occasion.append(quantize(scale_to(values, level)))

        # Full-scale estimates
        for p, k in full_scale:
            occasion[0][k] = (-32768, -32768)
            occasion[p][k] = (-32768, -32768)
        estimates.append(occasion)

    return estimates


def tone(offset, amplitude):
    gains = [amplitude * cmath.exp(1j * (offset.phase + 2 * math.pi * offset.frequency * o / 16))
             for o in range(model.OCCASIONS)]
    return offset.delay, gains


# Noise-free points over a reference that is equal on every subcarrier. Each
# point is a list of paths, each path a delay with one complex gain per
# occasion, and a point of None is all zero.
def clean_set(reference, points):
    subcarrier = np.arange(model.SUBCARRIERS)
    estimates = []
    for o in range(model.OCCASIONS):
        occasion = [[reference] * model.SUBCARRIERS]
        for paths in points:
            if paths is None:
                occasion.append([(0, 0)] * model.SUBCARRIERS)
                continue
            values = sum(gains[o] * np.exp(-2j * math.pi * delay * subcarrier / 1024) for delay, gains in paths)
            occasion.append([(model.round_half_away(z.real), model.round_half_away(z.imag))
                             for z in values.tolist()])
        estimates.append(occasion)
    return estimates


def set_beats(estimates, carrier, points):
    beats = []
    for o in range(model.OCCASIONS):
        for p in range(points):
            values = estimates[o][p]
            for b in range(model.BEATS):
                side = model.pack_side(p, o, b == model.BEATS - 1, carrier)
                beats.append((side, model.pack_beat(values[2 * b], values[2 * b + 1])))
    return beats


def position(points, occasion, point, beat):
    return (occasion * points + point) * model.BEATS + beat


def with_side(beat, point=None, occasion=None, last=None, carrier=None, spare=None):
    side, data = beat
    fields = {
        "point": (point, 0, 0x3),
        "occasion": (occasion, 2, 0x3),
        "last": (last, 4, 0x1),
        "carrier": (carrier, 5, 0x3),
        "spare": (spare, 7, 0x1),
    }
    for value, shift, mask in fields.values():
        if value is not None:
            side = (side & ~(mask << shift)) | ((int(value) & mask) << shift)
    return side, data


# ------------------------------------------------------------
# Peak checks
# ------------------------------------------------------------

# Accuracy of t and fr on noise-free occasions of equal amplitude
# (specification, section 3.7). The noise, reference taps and level steps of
# the channels below stay within it.
TIME_TOLERANCE = 1.25
FREQ_TOLERANCE = 4.5

# Saturated products are equal in every occasion, so they add a component at
# zero offset that does not rotate with the pair. In the first edges set this
# pulls fr of pair 2 (-5.1 steps) by 5.4/64 step.
SATURATED_FREQ_TOLERANCE = 6


# Marks a pair whose occasions are set for one result of the peak search. Its
# case checks that result.
SHAPED = object()


def check_peaks(result, offsets, freq_tolerance=FREQ_TOLERANCE):
    for pair, (offset, measured) in enumerate(zip(offsets, result.measured.measurements), start=1):
        label = f"pair {pair}"
        if offset is SHAPED:
            continue
        if offset is None:
            assert measured.flat and measured.quality == 0, label
            continue

        assert not measured.flat, label
        assert measured.peak_delay == 64 + round(offset.delay), (label, measured)
        bin_error = (measured.peak_frequency - offset.frequency) % 16 - 8
        assert abs(bin_error) < 1, (label, measured)
        assert abs(measured.time - 8 * offset.delay) <= TIME_TOLERANCE, (label, measured)
        freq_error = (measured.freq - 64 * offset.frequency + 512) % 1024 - 512
        assert abs(freq_error) <= freq_tolerance, (label, measured)


# ------------------------------------------------------------
# Case writer
# ------------------------------------------------------------

# Reads and writes whose outcome depends on when a set's reports appear.
TIMED_READS = {model.ADDRESS_STATUS, model.ADDRESS_IRQ_STATUS, model.ADDRESS_SET_COUNT}


class Case:

    def __init__(self, name, lanes):
        self.name = name
        self.model = model.Estimator(lanes)
        self.lines = []
        self.waited = 0
        self.beat_count = 0

    @property
    def pending(self):
        return len(self.model.reports) > self.waited

    def beat(self, side, data):
        self.model.beat(side, data)
        self.lines.append(operation(BEAT, (side << 64) | data))
        self.beat_count += 1

    def beats(self, stream):
        for side, data in stream:
            self.beat(side, data)

    def write(self, address, data):
        timed = (address == model.ADDRESS_COMMAND and data & 1) or \
                (address == model.ADDRESS_IRQ_STATUS and data & model.SET_DONE)
        assert not (timed and self.pending), f"{self.name}: WAIT needed before write {address:#x}"
        self.model.write(address, data)
        self.lines.append(operation(WRITE, (address << 32) | data))

    def read(self, address, expected=None):
        assert not (address in TIMED_READS and self.pending), \
            f"{self.name}: WAIT needed before read {address:#x}"
        value = self.model.read(address)
        if expected is not None:
            assert value == expected, f"{self.name}: read {address:#x} gives {value:#x}"
        self.lines.append(operation(READ, (address << 32) | value))
        return value

    def wait(self):
        self.waited = len(self.model.reports)
        self.lines.append(operation(WAIT, self.waited))

    def core_reset(self, cycles, idle=False):
        if self.pending:
            self.wait()
        self.model.core_reset()
        self.lines.append(operation(CORE_RESET, (int(idle) << 16) | cycles))

    def reg_reset(self, cycles):
        self.model.reg_reset()
        self.lines.append(operation(REG_RESET, cycles))

    def send_set(self, estimates, carrier, offsets, stream=None, freq_tolerance=FREQ_TOLERANCE):
        before = len(self.model.sets)
        self.beats(stream if stream is not None else set_beats(estimates, carrier, len(offsets) + 1))
        assert len(self.model.sets) == before + 1, f"{self.name}: set not completed"
        result = self.model.sets[-1]
        check_peaks(result, offsets, freq_tolerance)
        return result

    def finish(self, directory):
        self.lines.append(operation(END))
        stim = directory / f"{self.name}.stim"
        expected = directory / f"{self.name}.rpt"
        stim.write_text("\n".join(self.lines) + "\n")
        words = [f"{len(self.model.reports):08x}"] + [f"{word:08x}" for word in self.model.reports]
        expected.write_text("\n".join(words) + "\n")
        return {
            "name": self.name,
            "operations": len(self.lines),
            "beats": self.beat_count,
            "sets": len(self.model.sets),
            "words": len(self.model.reports),
        }


def ctrl(points, time_shift=2, freq_shift=2):
    return time_shift | (freq_shift << 4) | (points << 8)


# ------------------------------------------------------------
# workload
# ------------------------------------------------------------

def case_workload(case):
    plan = [
        ([Offset(3.3, 1.1), Offset(-12.6, -3.9), Offset(27.1, 5.1)], [0, 1, 2, 0]),
        ([Offset(3.6, 1.0), Offset(-12.2, -4.0), Offset(26.6, 5.0)], [2, 0, 1, 3]),
        ([Offset(3.9, 0.9), Offset(-11.8, -4.1), Offset(26.3, 4.9)], [1, 3, 0, 1]),
    ]
    previous = None

    for index, (offsets, bases) in enumerate(plan):
        estimates = channel_set(f"workload-{index}", offsets, bases)
        result = case.send_set(estimates, 0, offsets)

        # Occasion-0 scales must change between sets for every pair.
        exponents = result.measured.exponents
        assert exponents[0] == bases
        assert any(row != bases for row in exponents[1:])
        first_scales = [scales[0] for scales in result.measured.scales]
        if previous is not None:
            assert all(a != b for a, b in zip(first_scales, previous))
        previous = first_scales


# ------------------------------------------------------------
# points
# ------------------------------------------------------------

def case_points(case):
    carrier = 1

    case.write(model.ADDRESS_CTRL, ctrl(2))
    case.read(model.ADDRESS_CTRL, ctrl(2))
    offsets = [Offset(-6.3, 2.1)]
    case.send_set(channel_set("points-0", offsets), carrier, offsets)

    case.write(model.ADDRESS_CTRL, ctrl(3))
    offsets = [Offset(-5.8, 2.0), Offset(14.2, -6.1)]
    estimates = channel_set("points-1", offsets)
    stream = set_beats(estimates, carrier, 3)
    split = position(3, 3, 1, 200)

    # POINTS written during the last occasion applies to the next set only
    case.beats(stream[:split])
    case.write(model.ADDRESS_CTRL, ctrl(4))
    case.read(model.ADDRESS_CTRL, ctrl(4))
    case.send_set(estimates, carrier, offsets, stream[split:])
    assert case.model.sets[-1].record.points == 3

    offsets = [Offset(-5.4, 1.9), Offset(13.8, -5.9), Offset(-40.7, 6.1)]
    case.send_set(channel_set("points-2", offsets), carrier, offsets)
    assert case.model.sets[-1].record.points == 4


# ------------------------------------------------------------
# carriers
# ------------------------------------------------------------

def case_carriers(case):
    case.write(model.ADDRESS_CTRL, ctrl(2))

    # -8.25 steps reads 496 whatever the start phase of the first set
    plan = [
        (1, Offset(2.0, -8.25, 0.195)),
        (2, Offset(-3.0, 7.9)),
        (1, Offset(2.4, -7.9)),
        (2, Offset(-3.4, 8.1)),
        (1, Offset(2.8, -8.1)),
        (2, Offset(-3.8, 7.95)),
    ]

    for index, (carrier, offset) in enumerate(plan):
        estimates = channel_set(f"carriers-{index}", [offset])
        stream = set_beats(estimates, carrier, 2)

        # Shift change in mid-set takes effect from the next set
        if index == 3:
            split = position(2, 2, 0, 10)
            case.beats(stream[:split])
            case.write(model.ADDRESS_CTRL, ctrl(2, time_shift=4, freq_shift=0))
            stream = stream[split:]

        result = case.send_set(estimates, carrier, [offset], stream)
        if index == 0:
            assert result.measured.measurements[0].freq == 496
            assert model.split_report(result.words[0])["freq"] == 496
        if index == 3:
            assert result.record.time_shift == 2
        if index == 4:
            assert result.record.time_shift == 4 and result.record.freq_shift == 0


# ------------------------------------------------------------
# edges
# ------------------------------------------------------------

# Shaped pairs. In each, M takes the peak and A ranks a neighbour above it.
# The frequency pairs vary their gain between occasions. Under FLAT_GAINS the
# neighbours sum to more than twice the peak, so den_f is negative, and under
# CLAMP_GAINS the vertex lies 1.65 steps out. The delay pairs are equal in every
# occasion and carry three paths one sample apart, which give a negative den_d
# (FLAT_PATHS) and a vertex 2.3 samples out (CLAMP_PATHS).
SHAPED_REFERENCE = (16384, 0)
FLAT_GAINS = [complex(-6246, 4612), complex(13175, -2876), complex(6812, 6775), complex(20000, 18956)]
CLAMP_GAINS = [complex(-10235, 5000), complex(55, -20000), complex(7208, -6152), complex(-4655, -6020)]
FLAT_PATHS = [complex(5575, 6839), complex(-394, 6193), complex(-3886, -5247)]
CLAMP_PATHS = [complex(9181, -2587), complex(-1855, -9207), complex(3198, 2985)]


def paths_around(delay, gains):
    return [(delay + step, [gain] * model.OCCASIONS) for step, gain in zip((-1, 0, 1), gains)]


# Fit amplitudes of one pair: A(d*, f*), then the neighbours below and above in
# delay and in frequency
def fit_amplitudes(estimates, pair):
    entries = []
    scales = []
    for occasion in estimates:
        exponents = (model.point_exponent(occasion[pair]), model.point_exponent(occasion[0]))
        products = model.pair_products(occasion[pair], occasion[0], *exponents)
        entries.append(model.correlate(products))
        scales.append(sum(exponents))
    spectra = model.spectrum_map(entries, scales)
    measured = model.peak_search(spectra)
    d = measured.peak_delay
    f = measured.peak_frequency

    def fit(delay, frequency):
        return model.amplitude(*spectra[delay][frequency % model.FREQUENCIES])

    return fit(d, f), (fit(d - 1, f), fit(d + 1, f)), (fit(d, f - 1), fit(d, f + 1))


def beyond_one_step(peak, below, above):
    denominator = 2 * (2 * peak - below - above)
    return max(below, above) > peak and 0 < denominator < abs(above - below)


def case_edges(case):
    carrier = 3
    case.write(model.ADDRESS_CTRL, ctrl(3))

    # Peaks at both ends of the delay range and a saturating product
    offsets = [Offset(-64.0, 2.1), Offset(63.0, -5.1)]
    full_scale = [(2, 100), (2, 101), (2, 517)]
    estimates = channel_set("edges-0", offsets, full_scale=full_scale)
    first = case.send_set(estimates, carrier, offsets, freq_tolerance=SATURATED_FREQ_TOLERANCE)
    assert [m.peak_delay for m in first.measured.measurements] == [0, 127]
    assert [m.time for m in first.measured.measurements] == [-512, 504]
    for o in range(model.OCCASIONS):
        exponents = first.measured.exponents[o]
        assert exponents[0] == 0 and exponents[2] == 0
        products = model.pair_products(estimates[o][2], estimates[o][0], 0, 0)
        assert sum(1 for product in products if product == (32767, 0)) == len(full_scale)

    # Pairs with a negative den_f, no data and a negative den_d are flat and
    # leave their filter states unchanged
    case.write(model.ADDRESS_CTRL, ctrl(4))
    points = [[(-17, FLAT_GAINS)], None, paths_around(-30, FLAT_PATHS)]
    estimates = clean_set(SHAPED_REFERENCE, points)
    second = case.send_set(estimates, carrier, [None, None, None])
    peak, delay_fit, frequency_fit = fit_amplitudes(estimates, 1)
    assert sum(frequency_fit) > 2 * peak and sum(delay_fit) < 2 * peak
    peak, delay_fit, frequency_fit = fit_amplitudes(estimates, 3)
    assert sum(delay_fit) > 2 * peak and sum(frequency_fit) < 2 * peak
    for kept, held in zip(first.words, second.words):
        kept = model.split_report(kept)
        held = model.split_report(held)
        assert held["quality"] == 0 and (held["time"], held["freq"]) == (kept["time"], kept["freq"])
    assert second.words[2] == model.report_word(carrier, 3, 0, 0, 0)

    # Clear between sets, then pairs whose vertex lies beyond one step
    case.wait()
    case.write(model.ADDRESS_COMMAND, 1)
    points = [[(23, CLAMP_GAINS)], None, paths_around(40, CLAMP_PATHS)]
    estimates = clean_set(SHAPED_REFERENCE, points)
    third = case.send_set(estimates, carrier, [SHAPED, None, SHAPED])
    frequency_pair, _, delay_pair = third.measured.measurements
    for word, measured in ((third.words[0], frequency_pair), (third.words[2], delay_pair)):
        fresh = model.split_report(word)
        assert (fresh["time"], fresh["freq"], measured.flat) == (measured.time, measured.freq, False)
    assert third.words[1] == model.report_word(carrier, 2, 0, 0, 0)

    assert (frequency_pair.peak_delay, frequency_pair.time) == (64 + 23, 8 * 23)
    assert frequency_pair.freq == (64 * (frequency_pair.peak_frequency - 8) + 64) % 1024
    peak, _, frequency_fit = fit_amplitudes(estimates, 1)
    assert beyond_one_step(peak, *frequency_fit)

    assert delay_pair.peak_frequency == 8 and delay_pair.freq == 0
    assert abs(delay_pair.time - 8 * (delay_pair.peak_delay - 64)) == 8
    peak, delay_fit, _ = fit_amplitudes(estimates, 3)
    assert beyond_one_step(peak, *delay_fit)


# ------------------------------------------------------------
# framing
# ------------------------------------------------------------

def case_framing(case):
    points = 2
    offsets = [Offset(7.2, -2.1)]
    case.write(model.ADDRESS_CTRL, ctrl(points))
    case.write(model.ADDRESS_IRQ_ENABLE, 3)
    case.read(model.ADDRESS_IRQ_STATUS, 0)
    case.read(model.ADDRESS_DROP_COUNT, 0)

    # Wrong point in mid-point
    stream = set_beats(channel_set("framing-0", offsets), 0, points)
    error = position(points, 0, 0, 200)
    stream[error] = with_side(stream[error], point=1)
    case.beats(stream[:position(points, 1, 0, 0)])
    case.read(model.ADDRESS_STATUS, model.STATUS_DISCARDING)
    case.read(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR)
    case.read(model.ADDRESS_DROP_COUNT, 1)

    # Resynchronization, with the ignored sideband bit toggling
    estimates = channel_set("framing-1", offsets)
    stream = [with_side(beat, spare=index & 1) for index, beat in enumerate(set_beats(estimates, 0, points))]
    case.send_set(estimates, 0, offsets, stream)
    case.wait()
    case.read(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR | model.SET_DONE)
    case.read(model.ADDRESS_SET_COUNT, 1)
    case.write(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR | model.SET_DONE)
    case.read(model.ADDRESS_IRQ_STATUS, 0)

    # Occasion 1 right after a completed set
    stream = set_beats(channel_set("framing-2", offsets), 0, points)
    case.beats(stream[position(points, 1, 0, 0):position(points, 1, 1, 0)])
    case.read(model.ADDRESS_DROP_COUNT, 2)

    # Wrong occasion; the boundary then comes from the beat count alone
    stream = set_beats(channel_set("framing-3", offsets), 0, points)
    error = position(points, 1, 0, 0)
    case.beats(stream[:error])
    case.beat(*with_side(stream[error], occasion=2))
    filler = with_side(stream[1], last=0)
    case.beats([filler] * (model.BEATS - 1))
    assert case.model.record is None and case.model.since_boundary == 0

    # Wrong carrier
    stream = set_beats(channel_set("framing-4", offsets), 0, points)
    error = position(points, 2, 1, 0)
    case.beats(stream[:error])
    case.beat(*with_side(stream[error], carrier=1))
    case.beats(stream[error + 1:position(points, 3, 0, 0)])
    case.read(model.ADDRESS_DROP_COUNT, 4)
    case.read(model.ADDRESS_STATUS, model.STATUS_DISCARDING)

    # Misplaced last, then a set at once
    stream = set_beats(channel_set("framing-5", offsets), 0, points)
    error = position(points, 0, 1, 100)
    case.beats(stream[:error])
    case.beat(*with_side(stream[error], last=1))

    # Missing last on the final beat, then a set at once
    stream = set_beats(channel_set("framing-6", offsets), 0, points)
    stream[-1] = with_side(stream[-1], last=0)
    case.beats(stream)
    case.read(model.ADDRESS_STATUS, model.STATUS_DISCARDING)
    case.read(model.ADDRESS_DROP_COUNT, 6)

    case.send_set(channel_set("framing-7", offsets), 0, offsets)
    case.wait()
    case.read(model.ADDRESS_DROP_COUNT, 6)
    case.read(model.ADDRESS_SET_COUNT, 2)
    case.read(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR | model.SET_DONE)
    case.write(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR)
    case.read(model.ADDRESS_IRQ_STATUS, model.SET_DONE)
    case.write(model.ADDRESS_IRQ_ENABLE, 0)
    case.read(model.ADDRESS_IRQ_ENABLE, 0)


# ------------------------------------------------------------
# core_reset
# ------------------------------------------------------------

def case_core_reset(case):
    carrier = 2
    case.write(model.ADDRESS_CTRL, ctrl(2, freq_shift=1))
    case.write(model.ADDRESS_IRQ_ENABLE, 3)

    offsets = [Offset(-9.2, 4.1)]
    case.send_set(channel_set("core_reset-0", offsets), carrier, offsets)
    case.wait()
    case.read(model.ADDRESS_SET_COUNT, 1)

    # Reset in mid-ingest, with a four-point set starting right after it
    stream = set_beats(channel_set("core_reset-1", offsets), carrier, 2)
    case.beats(stream[:position(2, 1, 0, 151)])
    case.core_reset(8)

    offsets = [Offset(11.4, -2.9), Offset(-3.3, 1.9), Offset(30.2, -6.9)]
    estimates = channel_set("core_reset-2", offsets)
    stream = set_beats(estimates, carrier, 4)
    case.beat(*stream[0])
    case.read(model.ADDRESS_CTRL, model.CTRL_RESET)
    case.read(model.ADDRESS_IRQ_ENABLE, model.IRQ_ENABLE_RESET)
    case.read(model.ADDRESS_IRQ_STATUS, 0)
    case.read(model.ADDRESS_SET_COUNT, 0)
    case.read(model.ADDRESS_DROP_COUNT, 0)
    case.read(model.ADDRESS_STATUS, model.STATUS_SET_OPEN)
    result = case.send_set(estimates, carrier, offsets, stream[1:])
    fresh = model.split_report(result.words[0])
    measured = result.measured.measurements[0]
    assert (fresh["time"], fresh["freq"]) == (measured.time, measured.freq)

    # Reset while idle, then an access at once
    case.core_reset(8)
    case.read(model.ADDRESS_SET_COUNT, 0)
    case.read(model.ADDRESS_IRQ_STATUS, 0)
    case.read(model.ADDRESS_CTRL, model.CTRL_RESET)
    case.write(model.ADDRESS_CTRL, ctrl(2, time_shift=4, freq_shift=3))
    case.read(model.ADDRESS_CTRL, ctrl(2, time_shift=4, freq_shift=3))

    # Reset in mid-point with the source idle, so the ingest clock gate is
    # closed when the reset arrives, then a two-point set
    offsets = [Offset(6.6, -1.4)]
    estimates = channel_set("core_reset-3", offsets)
    stream = set_beats(estimates, carrier, 2)
    case.beats(stream[:position(2, 0, 1, 200)])
    case.wait()
    case.core_reset(8, idle=True)
    case.write(model.ADDRESS_CTRL, ctrl(2))
    case.send_set(estimates, carrier, offsets)
    case.wait()
    case.read(model.ADDRESS_DROP_COUNT, 0)


# ------------------------------------------------------------
# reg_reset
# ------------------------------------------------------------

def case_reg_reset(case):
    carrier = 1
    case.write(model.ADDRESS_CTRL, ctrl(2))

    offsets = [Offset(-15.6, 6.1)]
    estimates = channel_set("reg_reset-0", offsets)
    stream = set_beats(estimates, carrier, 2)
    first = position(2, 1, 0, 200)
    second = position(2, 2, 1, 50)

    case.beats(stream[:first])
    case.reg_reset(3)
    case.read(model.ADDRESS_CTRL, ctrl(2))
    case.beats(stream[first:second])
    case.reg_reset(3)
    case.write(model.ADDRESS_IRQ_ENABLE, 2)
    case.read(model.ADDRESS_IRQ_ENABLE, 2)
    case.send_set(estimates, carrier, offsets, stream[second:])

    # While the set is correlated and reported
    case.reg_reset(4)
    case.write(model.ADDRESS_CTRL, ctrl(2, time_shift=0))
    case.read(model.ADDRESS_CTRL, ctrl(2, time_shift=0))

    offsets = [Offset(-16.1, 6.0)]
    result = case.send_set(channel_set("reg_reset-1", offsets), carrier, offsets)
    assert model.split_report(result.words[0])["time"] == result.measured.measurements[0].time
    case.wait()
    case.read(model.ADDRESS_SET_COUNT, 2)
    case.read(model.ADDRESS_IRQ_STATUS, model.SET_DONE)


# ------------------------------------------------------------
# registers
# ------------------------------------------------------------

def case_registers(case):
    resets = [
        (model.ADDRESS_ID, model.ID_BASE | case.model.lanes),
        (model.ADDRESS_CTRL, model.CTRL_RESET),
        (model.ADDRESS_COMMAND, 0),
        (model.ADDRESS_STATUS, 0),
        (model.ADDRESS_IRQ_STATUS, 0),
        (model.ADDRESS_IRQ_ENABLE, model.IRQ_ENABLE_RESET),
        (model.ADDRESS_SET_COUNT, 0),
        (model.ADDRESS_DROP_COUNT, 0),
    ]
    for address, value in resets:
        case.read(address, value)
    for address in (0x08, 0x0F, 0x10, 0x40, 0x80, 0x81, 0xFF):
        case.read(address, 0)

    # CTRL fields and the POINTS write filter
    case.write(model.ADDRESS_CTRL, 0x00000351)
    case.read(model.ADDRESS_CTRL, 0x00000351)
    case.write(model.ADDRESS_CTRL, 0xFFFFFFFF)
    case.read(model.ADDRESS_CTRL, 0x00000377)
    for points in (0, 1, 5, 6):
        case.write(model.ADDRESS_CTRL, points << 8)
        case.read(model.ADDRESS_CTRL, 0x00000300)
    for points in (2, 4, 3):
        case.write(model.ADDRESS_CTRL, points << 8)
        case.read(model.ADDRESS_CTRL, points << 8)

    # Read-only and write-only registers
    case.write(model.ADDRESS_ID, 0)
    case.read(model.ADDRESS_ID, model.ID_BASE | case.model.lanes)
    case.write(model.ADDRESS_STATUS, 0xFFFFFFFF)
    case.read(model.ADDRESS_STATUS, 0)
    case.write(model.ADDRESS_SET_COUNT, 0x1234)
    case.read(model.ADDRESS_SET_COUNT, 0)
    case.write(model.ADDRESS_DROP_COUNT, 0x1234)
    case.read(model.ADDRESS_DROP_COUNT, 0)
    case.write(model.ADDRESS_COMMAND, 0xFFFFFFFF)
    case.read(model.ADDRESS_COMMAND, 0)

    # IRQ_ENABLE and an empty IRQ_STATUS
    case.write(model.ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    case.read(model.ADDRESS_IRQ_ENABLE, 0x3)
    case.write(model.ADDRESS_IRQ_ENABLE, 0)
    case.read(model.ADDRESS_IRQ_ENABLE, 0)
    case.write(model.ADDRESS_IRQ_STATUS, 0xFFFFFFFF)
    case.read(model.ADDRESS_IRQ_STATUS, 0)

    # Unmapped writes, including addresses that alias CTRL and IRQ_ENABLE in the low bits
    case.write(0x08, 0xFFFFFFFF)
    case.write(0x81, 0x00000477)
    case.write(0x85, 0x3)
    case.read(0x08, 0)
    case.read(0x81, 0)
    case.read(model.ADDRESS_CTRL, 0x00000300)
    case.read(model.ADDRESS_IRQ_ENABLE, 0)
    case.write(model.ADDRESS_IRQ_ENABLE, 0x3)

    # FRAME_ERROR from a single beat that is also a boundary. The set that
    # follows is the first after reset, so its report carries the measurement
    # itself. A fit on the search magnitude M would read its pair as fr = 635.
    case.write(model.ADDRESS_CTRL, ctrl(2))
    offsets = [Offset(10.0, -6.328125, math.pi / 8)]
    estimates = clean_set((12000, 0), [[tone(offsets[0], 12000)]])
    stream = set_beats(estimates, 0, 2)
    case.beat(*with_side(stream[0], point=1, last=1))
    case.read(model.ADDRESS_STATUS, model.STATUS_DISCARDING)
    case.read(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR)
    case.read(model.ADDRESS_DROP_COUNT, 1)
    case.write(model.ADDRESS_DROP_COUNT, 0)
    case.read(model.ADDRESS_DROP_COUNT, 1)
    case.write(model.ADDRESS_IRQ_STATUS, 0)
    case.read(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR)

    # SET_OPEN, SET_DONE and SET_COUNT
    middle = position(2, 1, 1, 0)
    case.beats(stream[:middle])
    case.read(model.ADDRESS_STATUS, model.STATUS_SET_OPEN)
    result = case.send_set(estimates, 0, offsets, stream[middle:])
    report = model.split_report(result.words[0])
    assert (report["time"], report["freq"]) == (80, 619)
    case.wait()
    case.read(model.ADDRESS_STATUS, 0)
    case.read(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR | model.SET_DONE)
    case.read(model.ADDRESS_SET_COUNT, 1)
    case.write(model.ADDRESS_SET_COUNT, 0)
    case.read(model.ADDRESS_SET_COUNT, 1)
    case.write(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR)
    case.read(model.ADDRESS_IRQ_STATUS, model.SET_DONE)
    case.write(model.ADDRESS_IRQ_STATUS, model.SET_DONE)
    case.read(model.ADDRESS_IRQ_STATUS, 0)


# ------------------------------------------------------------
# lanes
# ------------------------------------------------------------

# Each compared point carries seven paths, one at a delay of every lane, 16
# apart so that their correlations do not leak into each other over 768
# subcarriers. All occasions are equal, so every tied delay peaks at f = 8 with
# the same entry (+-LANE_ENTRY, +-LANE_ENTRY) and the peak search takes the
# smallest. The sign is that of the term errors the pair shows.
LANE_TIES = [
    ([13, 29, 45, 61, 77, 93, 109], +1),
    ([19, 35, 51, 67, 83, 99, 115], -1),
]
LANE_ENTRY = 2200
LANE_REFERENCE = (-32768, -32768)
TERM_ROUND = 1 << 13
TERM_STEP = 1 << 14
TRIM_SPACING = 9
MOVE_REACH = 300
MOVE_LIMIT = 150
TRIM_STEPS = 20000
TRIM_MOVES = np.array([(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)],
                      dtype=np.int64)


def lane_trig(delay):
    phase = model.lane_phase(delay)
    return model.COSINE_TABLE[phase], model.SINE_TABLE[phase]


def component_terms(real, imag, cosine, sine, component):
    if component == 0:
        return (real * cosine - imag * sine + TERM_ROUND) >> 14
    return (real * sine + imag * cosine + TERM_ROUND) >> 14


# An entry error of the shown sign makes the smallest tied delay lose magnitude
# and any other gain it, which moves the peak in both cases.
def tie_targets(delays, sign):
    remainder = 127 if sign > 0 else 0
    targets = []
    for index, delay in enumerate(delays):
        quadrant = -sign if index == 0 else sign
        for component in range(2):
            targets.append((delay, component, 128 * quadrant * LANE_ENTRY + remainder))
    return targets


def tie_signal(delays, sign):
    gain = 128 * LANE_ENTRY * 16384 / (model.SUBCARRIERS * 2047)
    subcarrier = np.arange(model.SUBCARRIERS)
    signal = np.zeros(model.SUBCARRIERS, dtype=complex)
    for index, delay in enumerate(delays):
        quadrant = -sign if index == 0 else sign
        signal += quadrant * gain * (1 + 1j) * np.exp(-2j * np.pi * subcarrier * (delay - 64) / 1024)
    return np.round(signal.real).astype(np.int64), np.round(signal.imag).astype(np.int64)


# Moves one product by the smallest step that puts the rotated term of one
# target exactly on a rounding edge, so a term error of the shown sign changes
# the term. Subcarriers where no target allows a small step are left for trim.
def place_on_edges(real, imag, targets, sign):
    edge = TERM_STEP - 1 if sign > 0 else 0
    reach = np.arange(-MOVE_REACH, MOVE_REACH + 1)
    trig = [lane_trig(delay) for delay, _, _ in targets]
    groups = [[] for _ in targets]
    trim = []

    for k in range(model.SUBCARRIERS):
        if k % TRIM_SPACING == TRIM_SPACING // 2:
            trim.append(k)
            continue
        options = []
        for index, (_, component, _) in enumerate(targets):
            cosine, sine = int(trig[index][0][k]), int(trig[index][1][k])
            first, second = (cosine, -sine) if component == 0 else (sine, cosine)
            need = (edge - (real[k] * first + imag[k] * second + TERM_ROUND)) % TERM_STEP
            for solved, free, swap in ((first, second, False), (second, first, True)):
                if solved % 2 == 0:
                    continue
                step = ((need - reach * free) * pow(solved, -1, TERM_STEP)) % TERM_STEP
                step = np.where(step >= TERM_STEP // 2, step - TERM_STEP, step)
                cost = step * step + reach * reach
                best = int(np.argmin(cost))
                move = (int(reach[best]), int(step[best])) if swap else (int(step[best]), int(reach[best]))
                options.append((len(groups[index]), int(cost[best]), index, move))
        options = [option for option in options if option[1] <= MOVE_LIMIT ** 2]
        if not options:
            trim.append(k)
            continue
        _, _, index, move = min(options)
        real[k] += move[0]
        imag[k] += move[1]
        groups[index].append(k)

    return groups, trim


def target_sums(real, imag, targets):
    sums = []
    for delay, component, _ in targets:
        cosine, sine = lane_trig(delay)
        sums.append(int(component_terms(real, imag, cosine, sine, component).sum()))
    return np.array(sums)


# Trim subcarriers take the accumulators to their exact targets: a least-squares
# step first, then single-unit moves chosen greedily, with a random move when
# none helps.
def trim_sums(real, imag, targets, trim, rng):
    subcarriers = np.array(trim)
    cosine = np.array([lane_trig(delay)[0][subcarriers] for delay, _, _ in targets])
    sine = np.array([lane_trig(delay)[1][subcarriers] for delay, _, _ in targets])
    component = np.array([target[1] for target in targets])[:, None]
    wanted = np.array([target[2] for target in targets])

    def terms(real_part, imag_part):
        rotated_real = (real_part * cosine - imag_part * sine + TERM_ROUND) >> 14
        rotated_imag = (real_part * sine + imag_part * cosine + TERM_ROUND) >> 14
        return np.where(component == 0, rotated_real, rotated_imag)

    # Least squares
    weights = np.concatenate([np.where(component == 0, cosine, sine),
                              np.where(component == 0, -sine, cosine)], axis=1) / TERM_STEP
    for _ in range(4):
        residual = wanted - target_sums(real, imag, targets)
        if np.abs(residual).max() <= 3:
            break
        step = weights.T @ np.linalg.solve(weights @ weights.T, residual)
        real[subcarriers] += np.round(step[:len(trim)]).astype(np.int64)
        imag[subcarriers] += np.round(step[len(trim):]).astype(np.int64)

    # Unit moves
    for _ in range(TRIM_STEPS):
        residual = wanted - target_sums(real, imag, targets)
        if not residual.any():
            return
        now = terms(real[subcarriers][None, :], imag[subcarriers][None, :])
        change = np.stack([terms(real[subcarriers][None, :] + move[0],
                                 imag[subcarriers][None, :] + move[1]) - now
                           for move in TRIM_MOVES])
        score = np.abs(residual[None, :, None] - change).sum(axis=1) - np.abs(residual).sum()
        choice = np.unravel_index(np.argmin(score), score.shape)
        if score[choice] >= 0:
            near = np.argwhere(score <= 1)
            choice = tuple(near[rng.randrange(len(near))])
        real[subcarriers[choice[1]]] += TRIM_MOVES[choice[0]][0]
        imag[subcarriers[choice[1]]] += TRIM_MOVES[choice[0]][1]
    raise AssertionError("lanes: accumulator trim did not converge")


# With the reference at (-32768, -32768) and both exponents 0, the estimate
# (Pi - Pr, 1 - Pr - Pi) gives the product (Pr, Pi) exactly.
def point_for_products(real, imag):
    point = [(int(pi - pr), int(1 - pr - pi)) for pr, pi in zip(real, imag)]
    assert all(-32768 <= part <= 32767 for estimate in point for part in estimate)
    assert model.point_exponent(point) == 0
    assert model.pair_products(point, [LANE_REFERENCE] * model.SUBCARRIERS, 0, 0) == \
        list(zip(real.tolist(), imag.tolist()))
    return point


def tie_point(delays, sign, seed):
    targets = tie_targets(delays, sign)
    real, imag = tie_signal(delays, sign)
    groups, trim = place_on_edges(real, imag, targets, sign)
    trim_sums(real, imag, targets, trim, random.Random(seed))

    # Terms on their edges and entries on a truncation edge
    edge = TERM_STEP - 1 if sign > 0 else 0
    for (delay, component, _), subcarriers in zip(targets, groups):
        cosine, sine = lane_trig(delay)
        exact = real * (cosine if component == 0 else sine) + imag * (-sine if component == 0 else cosine)
        assert len(subcarriers) >= 30
        assert all((exact[k] + TERM_ROUND) % TERM_STEP == edge for k in subcarriers)
    assert (target_sums(real, imag, targets) == [target[2] for target in targets]).all()

    # Seven-way tie, and every entry step of the shown sign in any occasion and
    # lane moves the report
    entries = model.correlate(list(zip(real.tolist(), imag.tolist())))
    spectra = model.spectrum_map([entries] * model.OCCASIONS, [0] * model.OCCASIONS)
    magnitudes = model.magnitude_map(spectra)
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.peak_frequency) == (delays[0], 8)
    assert len({magnitudes[delay][8] for delay in delays}) == 1
    for delay in delays:
        for component in range(2):
            for occasion in range(model.OCCASIONS):
                moved = [list(entries) for _ in range(model.OCCASIONS)]
                value = list(moved[occasion][delay])
                value[component] += sign
                moved[occasion][delay] = tuple(value)
                changed = model.peak_search(model.spectrum_map(moved, [0] * model.OCCASIONS))
                assert changed.time != measured.time, (delay, component, occasion)

    return point_for_products(real, imag)


def case_lanes(case):
    carrier = 2
    case.write(model.ADDRESS_CTRL, ctrl(3))

    points = [[LANE_REFERENCE] * model.SUBCARRIERS]
    points += [tie_point(delays, sign, index) for index, (delays, sign) in enumerate(LANE_TIES)]
    case.beats(set_beats([points] * model.OCCASIONS, carrier, len(points)))

    result = case.model.sets[-1]
    peaks = [(m.peak_delay, m.peak_frequency) for m in result.measured.measurements]
    assert peaks == [(delays[0], 8) for delays, _ in LANE_TIES], peaks


CASES = {
    "workload": case_workload,
    "points": case_points,
    "carriers": case_carriers,
    "edges": case_edges,
    "framing": case_framing,
    "core_reset": case_core_reset,
    "reg_reset": case_reg_reset,
    "registers": case_registers,
    "lanes": case_lanes,
}


# ------------------------------------------------------------
# Replay of written cases
# ------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def replay(name, directory, lanes, trace=False):
    estimator = model.Estimator(lanes)
    problems = []

    for number, value in enumerate(read_hex(directory / f"{name}.stim"), start=1):
        code = value >> 72
        operand = value & ((1 << 72) - 1)
        if code == BEAT:
            estimator.beat(operand >> 64, operand & ((1 << 64) - 1))
        elif code == WRITE:
            estimator.write((operand >> 32) & 0xFF, operand & 0xFFFFFFFF)
        elif code == READ:
            address = (operand >> 32) & 0xFF
            value = estimator.read(address)
            if value != operand & 0xFFFFFFFF:
                problems.append(f"line {number}: read {address:#04x} gives {value:#010x}")
        elif code == WAIT:
            if len(estimator.reports) < operand & 0xFFFFFFFF:
                problems.append(f"line {number}: WAIT for more words than the model sends")
        elif code == CORE_RESET:
            estimator.core_reset()
        elif code == REG_RESET:
            estimator.reg_reset()
        elif code == END:
            break
        else:
            problems.append(f"line {number}: unknown operation {code:#04x}")

    expected = read_hex(directory / f"{name}.rpt")
    if expected[1:] != estimator.reports or expected[0] != len(expected) - 1:
        problems.append("report words differ from the model")

    if trace:
        for index, result in enumerate(estimator.sets):
            record = result.record
            print(f"{name} set {index}: carrier {record.carrier}, points {record.points}, "
                  f"kt {record.time_shift}, kf {record.freq_shift}")
            for o, exponents in enumerate(result.measured.exponents):
                print(f"  occasion {o} exponents {exponents}")
            for pair, (measured, word) in enumerate(zip(result.measured.measurements, result.words), 1):
                print(f"  pair {pair}: d {measured.peak_delay:3d} f {measured.peak_frequency:2d} "
                      f"t {measured.time:5d} fr {measured.freq:4d} quality {measured.quality:3d} "
                      f"flat {int(measured.flat)} word {word:08x}")
    return problems


# ------------------------------------------------------------
# Case list
# ------------------------------------------------------------

def write_readme(directory, sizes):
    rows = [("Case", "Operations", "Beats", "Sets", "Words")]
    rows += [(size["name"], str(size["operations"]), str(size["beats"]),
              str(size["sets"]), str(size["words"])) for size in sizes]
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    table.append(rule)

    title = "TFOE testbench cases"
    text = [
        ".. " + "=" * 60,
        ".. README.rst : generated testbench cases",
        ".. " + "=" * 60,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1. Generation",
        "=============",
        "",
        "Every case in this folder is written by ``" + COMMAND + "``, run from",
        "the repository root. Each case is run through ``model/tfoe_model.py`` as it",
        "is written, and the generator stops when a set does not peak where its channel",
        "places it. The format is that of the verification plan (section 2), and the",
        "``backpressure`` run reads the ``points`` case. The following command",
        "replays the files through the model and reports any difference::",
        "",
        "    " + COMMAND + " --check",
        "",
        "``pins_east_swap.pins`` is not generated. It is the reduced outline's pin",
        "list with ``reg_addr[3]`` and ``reg_addr[4]`` swapped, which ``make",
        "pin-compare-fault`` must reject.",
        "",
        "2. Cases",
        "========",
        "",
        "The size of each case is listed below. Sets counts the sets that are reported,",
        "and Words the expected report words.",
        "",
        *table,
        "",
    ]
    (directory / "README.rst").write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Write the TFOE testbench cases.")
    parser.add_argument("--out", type=Path, default=CASE_DIRECTORY)
    parser.add_argument("--lanes", type=int, default=model.LANES)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--check", action="store_true", help="replay the written cases")
    parser.add_argument("--trace", action="store_true", help="print every set while replaying")
    arguments = parser.parse_args()
    names = arguments.case or list(CASES)

    if arguments.check:
        failed = 0
        for name in names:
            problems = replay(name, arguments.out, arguments.lanes, arguments.trace)
            print(f"{name}: {'FAIL' if problems else 'ok'}")
            for problem in problems:
                print("  " + problem)
            failed += bool(problems)
        return 1 if failed else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    sizes = []
    for name in names:
        start = time.time()
        case = Case(name, arguments.lanes)
        CASES[name](case)
        size = case.finish(arguments.out)
        sizes.append(size)
        print(f"{name}: {size['operations']} operations, {size['beats']} beats, "
              f"{size['words']} words, {time.time() - start:.1f} s")
    if not arguments.case:
        write_readme(arguments.out, sizes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
