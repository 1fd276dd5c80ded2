# ============================================================
# test_peak_search.py : peak search module bench runs
# ============================================================

import math
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import tfoe_model as model  # noqa: E402

BENCH = REPOSITORY / "tests" / "peak_search_tb.sv"
SEARCH = Path("rtl") / "tfoe_peak_search.sv"
SOURCES = [Path("rtl") / "tfoe_pkg.sv", Path("rtl") / "tfoe_clock_gate.sv",
           Path("tb") / "models" / "ICGx1_ASAP7_75t_L.sv", SEARCH]

SEED = 3
WORKERS = 4
TIMEOUT = 120

# |S| stays below 343,556 (specification, section 3.6)
LARGEST = 343555
TOP_BIT = 1 << 18

# M/A is largest at tan(phase) = 3/8, and a neighbour at phase 0 has M = A,
# so a neighbour up to 6% above the peak in A still ranks below it in M.
PEAK_PHASE = math.atan2(3, 8)
NEIGHBOUR_LIMIT = 1.05

# Background levels against the peak. Without one the quality saturates.
BACKGROUND_LEVELS = [0.0, 0.003, 0.03, 0.2, 0.7]

# Reset points in cycles after the last fit item. The five amplitudes take
# 38 cycles each, the divisions follow, and a reset at 215 meets the report.
RESET_OFFSETS = [1, 20, 38, 39, 114, 190, 201, 215]
RESET_LENGTHS = [3, 5, 3, 8]


# ------------------------------------------------------------
# Vector formats
# ------------------------------------------------------------

# Field order of pair_t in the bench, most significant first
PAIR_FIELDS = [
    ("gap", 12), ("reset_offset", 8), ("reset_cycles", 4), ("reported", 1), ("pair_id", 2),
    ("pair_last", 1), ("carrier", 2), ("time_shift", 3), ("freq_shift", 3), ("peak_delay", 7),
    ("peak_frequency", 4), ("flat", 1), ("time", 10), ("freq", 10), ("quality", 8),
]


def pack(fields, values):
    word = 0
    for name, width in fields:
        value = values[name] & ((1 << width) - 1)
        word = (word << width) | value
    return word


@dataclass
class Pair:
    spectra: list
    measurement: model.Measurement
    gap: int = -1
    reset_offset: int = 0
    reset_cycles: int = 0
    reported: bool = True
    pair_id: int = 1
    pair_last: bool = True
    carrier: int = 0
    time_shift: int = 0
    freq_shift: int = 0

    def word(self):
        m = self.measurement
        return pack(PAIR_FIELDS, {
            "gap": self.gap, "reset_offset": self.reset_offset, "reset_cycles": self.reset_cycles,
            "reported": int(self.reported), "pair_id": self.pair_id, "pair_last": int(self.pair_last),
            "carrier": self.carrier, "time_shift": self.time_shift, "freq_shift": self.freq_shift,
            "peak_delay": m.peak_delay, "peak_frequency": m.peak_frequency, "flat": int(m.flat),
            "time": m.time, "freq": m.freq, "quality": m.quality,
        })


# ------------------------------------------------------------
# Spectra
# ------------------------------------------------------------

# Components (|Sr|, |Si|) whose fit amplitude is exactly the one asked for
def components(rng, amplitude, phase):
    if amplitude == 0:
        return 0, 0
    imag = int(amplitude * math.sin(phase))
    rest = amplitude * amplitude - imag * imag
    real = math.isqrt(rest - 1) + 1 if rest > 0 else 0
    assert model.amplitude(real, imag) == amplitude
    return (real, imag) if rng.random() < 0.5 else (imag, real)


def background(rng, level):
    return [[components(rng, int(rng.uniform(0, level)), rng.uniform(0, math.pi / 2))
             for _ in range(model.FREQUENCIES)] for _ in range(model.HYPOTHESES)]


def fit_amplitude(spectra, delay, frequency):
    return model.amplitude(*spectra[delay][frequency % model.FREQUENCIES])


# Denominator and numerator of each fit, as the specification writes them
def fits(spectra, measurement):
    delay = measurement.peak_delay
    frequency = measurement.peak_frequency
    center = fit_amplitude(spectra, delay, frequency)
    below = fit_amplitude(spectra, delay, frequency - 1)
    above = fit_amplitude(spectra, delay, frequency + 1)
    result = {"f": (2 * (2 * center - below - above), above - below)}
    if 0 < delay < model.HYPOTHESES - 1:
        below = fit_amplitude(spectra, delay - 1, frequency)
        above = fit_amplitude(spectra, delay + 1, frequency)
        result["d"] = (2 * (2 * center - below - above), above - below)
    return result


def unlimited_fraction(scale, numerator, denominator):
    return (2 * scale * abs(numerator) + denominator) // (2 * denominator)


# Neighbour amplitudes with a half denominator 2A0 - A- - A+ and a numerator A+ - A-
def neighbours_for(center, half_denominator, numerator):
    if (2 * center - half_denominator + numerator) % 2:
        numerator += 1
    above = (2 * center - half_denominator + numerator) // 2
    below = above - numerator
    return below, above


def place(rng, spectra, delay, frequency, center, frequency_pair=None, delay_pair=None, level=0.9):
    spectra[delay][frequency] = components(rng, center, PEAK_PHASE)

    def random_pair():
        return [int(center * rng.uniform(0.2, level)) for _ in range(2)]

    below, above = frequency_pair or random_pair()
    spectra[delay][(frequency - 1) % model.FREQUENCIES] = components(rng, below, 0.0)
    spectra[delay][(frequency + 1) % model.FREQUENCIES] = components(rng, above, 0.0)
    below, above = delay_pair or random_pair()
    if delay > 0:
        spectra[delay - 1][frequency] = components(rng, below, 0.0)
    if delay < model.HYPOTHESES - 1:
        spectra[delay + 1][frequency] = components(rng, above, 0.0)


def interior_delay(rng):
    return rng.randrange(1, model.HYPOTHESES - 1)


# With h = 2A0 - A- - A+, a fraction rounds to the full step x from
# |num| = 2h - h/x and would pass it from 2h + h/x.
def limit_pair(rng, center, scale):
    half = rng.randrange(8, max(9, min(3000, center // 40)))
    numerator = rng.choice([
        2 * half - half // scale + rng.randrange(-3, 4),
        2 * half + half // scale + rng.randrange(-3, 4),
        rng.randrange(2 * half, 4 * half),
    ])
    numerator = numerator if rng.random() < 0.5 else -numerator
    return neighbours_for(center, half, numerator)


# Random components everywhere, with the largest near one hypothesis
def random_spectra(rng):
    scale = rng.choice([60, 2000, 40000, LARGEST])
    spectra = background(rng, scale)
    delay = rng.choice([0, model.HYPOTHESES - 1] + [interior_delay(rng)] * 6)
    frequency = rng.randrange(model.FREQUENCIES)
    spectra[delay][frequency] = components(rng, scale, rng.uniform(0, math.pi / 2))
    for step in (-1, 1):
        spectra[delay][(frequency + step) % model.FREQUENCIES] = components(
            rng, int(scale * rng.uniform(0.3, 1.0)), rng.uniform(0, math.pi / 2))
        if 0 <= delay + step < model.HYPOTHESES:
            spectra[delay + step][frequency] = components(
                rng, int(scale * rng.uniform(0.3, 1.0)), rng.uniform(0, math.pi / 2))
    return spectra


def spectra_of(rng, kind):
    if kind == "zero":
        return background(rng, 0)
    if kind == "random":
        return random_spectra(rng)

    # Peak place and size
    delay = {"edge_low": 0, "edge_high": model.HYPOTHESES - 1}.get(kind, interior_delay(rng))
    frequency = rng.randrange(model.FREQUENCIES)
    if kind == "wrap":
        frequency = rng.choice([0, model.FREQUENCIES - 1])
    # Neighbours reach 5% or 4,500 above the peak and stay within |S|
    highest = int(LARGEST / NEIGHBOUR_LIMIT) - 5000
    center = int(math.exp(rng.uniform(math.log(40), math.log(highest))))
    if kind == "large":
        center = rng.randrange(TOP_BIT + 2000, highest)
    elif kind.startswith("limit"):
        center = rng.randrange(30000, highest)

    # Neighbours
    # A zero denominator takes A0 with bits 0 to 2 clear and an odd step,
    # so that both neighbours have bit 0 set and one has bit 2 set. Either
    # bit held at 0 then leaves a curved fit.
    frequency_pair = None
    delay_pair = None
    if kind in ("flat_freq", "flat_delay"):
        center = max(8, center - center % 8)
    step = 2 * rng.randrange(0, max(1, center // 40)) + 1
    half = -rng.randrange(1, max(2, center // 40))
    numerator = rng.randrange(-center // 100, center // 100 + 1)
    if kind == "flat_freq":
        frequency_pair = (center - step, center + step)
    elif kind == "flat_delay":
        delay_pair = (center + step, center - step)
    elif kind == "negative_freq":
        frequency_pair = neighbours_for(center, half, numerator)
    elif kind == "negative_delay":
        delay_pair = neighbours_for(center, half, numerator)
    elif kind == "limit_freq":
        frequency_pair = limit_pair(rng, center, 64)
    elif kind == "limit_time":
        delay_pair = limit_pair(rng, center, 8)

    spectra = background(rng, center * rng.choice(BACKGROUND_LEVELS))
    place(rng, spectra, delay, frequency, center, frequency_pair, delay_pair,
          NEIGHBOUR_LIMIT if kind == "large" else 0.9)
    return spectra


# Equal M at several hypotheses, each with fits of its own
TIE_PLACES = [
    [(40, 2), (40, 5)],
    [(40, 3), (40, 7)],
    [(40, 12), (40, 8), (40, 4)],
    [(30, 9), (90, 3)],
    [(90, 3), (30, 9)],
    [(0, 6), (5, 6)],
    [(126, 1), (127, 9)],
    [(64, 15), (64, 0)],
]


def tie_spectra(rng, places):
    center = rng.randrange(2000, LARGEST)
    shift = rng.randrange(-10, 10)
    places = [(delay + shift if 10 < delay < 117 else delay, frequency) for delay, frequency in places]
    spectra = background(rng, center * rng.choice(BACKGROUND_LEVELS))
    for delay, frequency in places:
        place(rng, spectra, delay, frequency, center)
    peak = components(rng, center, PEAK_PHASE)
    for delay, frequency in places:
        spectra[delay][frequency] = peak
    return spectra


# ------------------------------------------------------------
# Pair sequence
# ------------------------------------------------------------

KIND_COUNTS = {
    "random": 6, "wrap": 2, "large": 4, "flat_freq": 4, "flat_delay": 4, "negative_freq": 2,
    "negative_delay": 2, "limit_freq": 6, "limit_time": 6, "zero": 1,
}
EDGE_KINDS = ["edge_low", "edge_high"] * 3

# Conditions that each kind must meet in the model, so that a pair that
# missed its case is drawn again
KIND_CONDITIONS = {
    "large": lambda m, f: not m.flat and f["f"][0] > 0,
    "flat_freq": lambda m, f: f["f"][0] == 0 and f["f"][1] != 0 and "d" in f and f["d"][0] > 0,
    "flat_delay": lambda m, f: f["f"][0] > 0 and f["d"][0] == 0 and f["d"][1] != 0,
    "negative_freq": lambda m, f: f["f"][0] < 0,
    "negative_delay": lambda m, f: f["f"][0] > 0 and f["d"][0] < 0,
    "limit_freq": lambda m, f: not m.flat,
    "limit_time": lambda m, f: not m.flat,
    "edge_low": lambda m, f: m.peak_delay == 0 and not m.flat,
    "edge_high": lambda m, f: m.peak_delay == model.HYPOTHESES - 1 and not m.flat,
    "interior": lambda m, f: "d" in f and not m.flat and f["d"][1] != 0,
    "tie": lambda m, f: not m.flat,
}


def draw(rng, kind, places=None):
    for _ in range(50):
        spectra = tie_spectra(rng, places) if places else spectra_of(rng, kind)
        measurement = model.peak_search(spectra)
        if KIND_CONDITIONS.get(kind, lambda m, f: True)(measurement, fits(spectra, measurement)):
            return Pair(spectra, measurement)
    raise AssertionError(f"no pair of kind {kind} in 50 draws")


def interior(pair):
    return 0 < pair.measurement.peak_delay < model.HYPOTHESES - 1


def pair_sequence(seed=SEED):
    rng = random.Random(seed)
    units = [[draw(rng, kind)] for kind, count in KIND_COUNTS.items() for _ in range(count)]
    units += [[draw(rng, "tie", places)] for places in TIE_PLACES]
    rng.shuffle(units)

    # An edge peak follows an interior pair and leaves its delay slots as
    # they were
    hosts = rng.sample([unit for unit in units if interior(unit[-1])], len(EDGE_KINDS))
    for unit, kind in zip(hosts, EDGE_KINDS):
        unit.append(draw(rng, kind))

    # A reset drops the pair in its sequence and the next one, whose scan it
    # cuts. The sequence goes on with a new set, at once or after a gap, and
    # some sets start with an edge peak, which reads slots that the reset
    # left half turned.
    resets = []
    for number, offset in enumerate(RESET_OFFSETS):
        interrupted = draw(rng, "interior")
        interrupted.reset_offset = offset
        interrupted.reset_cycles = RESET_LENGTHS[number % len(RESET_LENGTHS)]
        interrupted.reported = False
        cut = draw(rng, "random")
        cut.reported = False
        resets.append([interrupted, cut])
    for number, unit in enumerate(resets):
        position = (number + 1) * len(units) // (len(resets) + 1)
        units.insert(position, unit)
        if number % 3 == 0:
            units.insert(position + 1, [draw(rng, "edge_high")])
        units[position + 1][0].gap = 0 if number % 2 == 0 else rng.randrange(1, 40)

    pairs = [pair for unit in units for pair in unit]

    # Sets of one to three pairs. A pair with a reset starts a set of two
    # with the pair that it cuts.
    position = 0
    while position < len(pairs):
        if pairs[position].reset_offset:
            members = pairs[position:position + 2]
        else:
            members = []
            for pair in pairs[position:position + rng.randrange(1, 4)]:
                if pair.reset_offset:
                    break
                members.append(pair)
        carrier = rng.randrange(model.CARRIERS)
        time_shift = rng.randrange(8)
        freq_shift = rng.randrange(8)
        for number, pair in enumerate(members, start=1):
            pair.pair_id = number
            pair.pair_last = number == len(members)
            pair.carrier = carrier
            pair.time_shift = time_shift
            pair.freq_shift = freq_shift
            if pair.gap < 0:
                pair.gap = rng.choice([0, 1, 3, 9, 300]) if number == 1 else rng.choice([0, 0, 1, 2, 7])
        position += len(members)
    return pairs


def write_vectors(pairs, folder):
    pair_file = folder / "pairs.hex"
    entry_file = folder / "entries.hex"
    pair_file.write_text("".join(f"{pair.word():019x}\n" for pair in pairs))
    lines = []
    for pair in pairs:
        for row in pair.spectra:
            for real, imag in row:
                lines.append(f"{(model.magnitude(real, imag) << 38) | (real << 19) | imag:015x}\n")
    entry_file.write_text("".join(lines))
    return pair_file, entry_file


# ------------------------------------------------------------
# Coverage of the vectors
# ------------------------------------------------------------

def coverage(pairs):
    seen = {name: 0 for name in [
        "zero denominator f", "zero denominator d", "negative denominator f", "negative denominator d",
        "full step f", "over step f", "full step d", "over step d", "edge 0 after interior",
        "edge 127 after interior", "A bit 18", "tie", "all zero", "wrap", "quality saturated",
        "quality 16 to 254"]}
    previous = None
    for pair in pairs:
        m = pair.measurement
        found = fits(pair.spectra, m)
        denominator, numerator = found["f"]
        seen["zero denominator f"] += denominator == 0 and numerator != 0
        seen["negative denominator f"] += denominator < 0
        if not m.flat:
            seen["full step f"] += unlimited_fraction(64, numerator, denominator) == 64
            seen["over step f"] += unlimited_fraction(64, numerator, denominator) > 64
        if "d" in found:
            denominator, numerator = found["d"]
            seen["zero denominator d"] += found["f"][0] > 0 and denominator == 0 and numerator != 0
            seen["negative denominator d"] += found["f"][0] > 0 and denominator < 0
            if not m.flat:
                seen["full step d"] += unlimited_fraction(8, numerator, denominator) == 8
                seen["over step d"] += unlimited_fraction(8, numerator, denominator) > 8
        if previous is not None and previous.reported and interior(previous):
            seen["edge 0 after interior"] += m.peak_delay == 0
            seen["edge 127 after interior"] += m.peak_delay == model.HYPOTHESES - 1
        amplitudes = [fit_amplitude(pair.spectra, m.peak_delay + step, m.peak_frequency)
                      for step in (-1, 0, 1) if 0 <= m.peak_delay + step < model.HYPOTHESES]
        amplitudes += [fit_amplitude(pair.spectra, m.peak_delay, m.peak_frequency + step) for step in (-1, 1)]
        seen["A bit 18"] += any(a >= TOP_BIT for a in amplitudes) and any(a < TOP_BIT for a in amplitudes)
        peak = model.magnitude(*pair.spectra[m.peak_delay][m.peak_frequency])
        seen["tie"] += sum(model.magnitude(*entry) == peak for row in pair.spectra for entry in row) > 1
        seen["all zero"] += peak == 0
        seen["wrap"] += m.peak_frequency in (0, model.FREQUENCIES - 1)
        seen["quality saturated"] += m.quality == 255
        seen["quality 16 to 254"] += 16 <= m.quality < 255
        previous = pair
    return seen


# ------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------

def run_bench(root, work, vectors, name):
    pairs, pair_file, entry_file = vectors
    binary = work / f"peak_search_{name}.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "peak_search_tb", str(BENCH)]
                              + [str(root / source) for source in SOURCES],
                              capture_output=True, text=True, timeout=TIMEOUT)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run(["vvp", "-n", str(binary), f"+seed={SEED}", f"+pairs={pair_file}",
                             f"+entries={entry_file}", f"+count={len(pairs)}"],
                            capture_output=True, text=True, timeout=TIMEOUT)
    return result


def passed(result):
    lines = result.stdout.splitlines()
    return result.returncode == 0 and "BENCH PASS" in lines and not any("FAIL" in line for line in lines)


def failures(result):
    return re.findall(r"^BENCH FAIL (.*) \(cycle \d+\)$", result.stdout, re.MULTILINE)


# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------

@dataclass
class Fault:
    pattern: str
    replacement: str
    failure: str


# Each fault is applied to a copy of the module by one substitution, and the
# bench must report a failure matching its pattern. The first three hold a
# bit of A at 0, the fourth takes den_d = 0 as curved, the fifth drops the
# edge test at d* = 127 and the last removes the sequence state's reset.
FAULTS = {
    "amplitude_bit_0": Fault(
        r"(slot_real\[FIT_SLOTS-1\]\s*<=\s*amplitude)\s*;", r"\1 & ~19'h00001;",
        r"pair \d+ \(d\* \d+, f\* \d+\) (flat|time|freq) is"),
    "amplitude_bit_2": Fault(
        r"(slot_real\[FIT_SLOTS-1\]\s*<=\s*amplitude)\s*;", r"\1 & ~19'h00004;",
        r"pair \d+ \(d\* \d+, f\* \d+\) (flat|time|freq) is"),
    "amplitude_bit_18": Fault(
        r"(slot_real\[FIT_SLOTS-1\]\s*<=\s*amplitude)\s*;", r"\1 & ~19'h40000;",
        r"pair \d+ \(d\* \d+, f\* \d+\) (flat|time|freq) is"),
    "delay_flat_below_zero": Fault(
        r"(\(!edge_peak && delay_half_den\s*)<=(\s*0\))", r"\1<\2",
        r"pair \d+ \(d\* \d+, f\* \d+\) flat is 0, expected 1"),
    "last_delay_not_edge": Fault(
        r"(edge_peak\s*<=\s*peak_delay == 7'd0)\s*\|\|\s*peak_delay == LAST_DELAY\s*;", r"\1;",
        r"pair \d+ \(d\* 127, f\* \d+\) (flat|time) is"),
    "state_without_reset": Fault(
        r"if \(reset\) begin(\s*state\s*<=\s*IDLE;)", r"if (1'b0) begin\1",
        r"pair \d+ gave a measurement after the reset"),
}


def faulty_copy(name, folder):
    fault = FAULTS[name]
    root = folder / name
    for source in SOURCES:
        (root / source).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(REPOSITORY / source, root / source)
    text = (REPOSITORY / SEARCH).read_text()
    changed, count = re.subn(fault.pattern, fault.replacement, text)
    (root / SEARCH).write_text(changed)
    return root, count, changed != text


# ------------------------------------------------------------
# Fixtures
# ------------------------------------------------------------

@pytest.fixture(scope="module")
def vectors(tmp_path_factory):
    folder = tmp_path_factory.mktemp("vectors")
    pairs = pair_sequence()
    return (pairs, *write_vectors(pairs, folder))


# The released module and every fault run at once, four at a time, with
# the runs that go to the end started first
@pytest.fixture(scope="module")
def runs(vectors, tmp_path_factory):
    folder = tmp_path_factory.mktemp("runs")
    copies = {name: faulty_copy(name, folder) for name in FAULTS}
    jobs = {"released": REPOSITORY}
    jobs.update({name: root for name, (root, count, changed) in copies.items() if count == 1 and changed})
    order = sorted(jobs, key=lambda name: name not in ("released", "state_without_reset"))
    with ThreadPoolExecutor(WORKERS) as pool:
        futures = {name: pool.submit(run_bench, jobs[name], folder, vectors, name) for name in order}
        return {name: future.result() for name, future in futures.items()}, copies


# ------------------------------------------------------------
# Vectors
# ------------------------------------------------------------

def test_vectors_cover_fit_cases(vectors):
    pairs = vectors[0]
    seen = coverage(pairs)
    assert all(count >= (1 if name == "all zero" else 2) for name, count in seen.items()), seen
    assert sum(pair.reset_offset > 0 for pair in pairs) == len(RESET_OFFSETS)

    # Some gaps outlast a sequence, so that the clock gate closes between pairs
    assert max(pair.gap for pair in pairs) > 230
    assert all(abs(real) < 1 << 19 and abs(imag) < 1 << 19 and model.amplitude(real, imag) <= LARGEST
               for pair in pairs for row in pair.spectra for real, imag in row)


# ------------------------------------------------------------
# Released module
# ------------------------------------------------------------

def test_released_peak_search_matches_model(runs, vectors):
    result = runs[0]["released"]
    pairs = vectors[0]
    assert passed(result), result.stdout + result.stderr

    summary = re.search(r"BENCH pairs (\d+), measurements (\d+), resets (\d+), latency (\d+) to (\d+) cycles",
                        result.stdout)
    assert summary, result.stdout
    count, measurements, resets, shortest, longest = (int(value) for value in summary.groups())
    assert count == len(pairs)
    assert measurements == sum(pair.reported for pair in pairs)
    assert resets == len(RESET_OFFSETS)

    # Every reset lands before its measurement, and every sequence ends
    # within the next pair's scan of 512 items
    assert max(RESET_OFFSETS) < shortest
    assert longest < model.HYPOTHESES * 4


# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------

@pytest.mark.parametrize("name", list(FAULTS))
def test_fault_fails(runs, name):
    results, copies = runs
    root, count, changed = copies[name]
    assert count == 1 and changed, f"{name} applied {count} times"

    result = results[name]
    assert not passed(result), result.stdout
    found = failures(result)
    assert found, result.stdout + result.stderr
    assert any(re.match(FAULTS[name].failure, line) for line in found), "\n".join(found)
