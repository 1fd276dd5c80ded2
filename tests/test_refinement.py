# ============================================================
# test_refinement.py : fit amplitude and refined offsets
# ============================================================

import cmath
import math
import multiprocessing
import random
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
import tfoe_model as model  # noqa: E402

# ------------------------------------------------------------
# Accuracy
# ------------------------------------------------------------

# Noise-free occasions of equal amplitude (specification, section 3.7)
TIME_ACCURACY = 1.25
FREQ_ACCURACY = 4.5

RANDOM_SEED = 1
RANDOM_SETS = 96
WORKERS = 6


def time_error(measured, offset):
    return measured.time - 8 * offset.delay


def freq_error(measured, offset):
    return (measured.freq - 64 * offset.frequency + 512) % 1024 - 512


def measure_pair(offset, amplitude):
    reference = (model.round_half_away(amplitude), 0)
    estimates = gen_cases.clean_set(reference, [[gen_cases.tone(offset, amplitude)]])
    return model.measure_set(estimates, 2).measurements[0]


def measure_random_pair(seed):
    rng = random.Random(seed)
    offset = gen_cases.Offset(rng.uniform(-20, 20), rng.uniform(-7, 7), rng.uniform(0, 2 * math.pi))
    amplitude = rng.uniform(300, 30000)
    return offset, amplitude, measure_pair(offset, amplitude)


@pytest.fixture(scope="module")
def random_pairs():
    seeds = range(RANDOM_SEED, RANDOM_SEED + RANDOM_SETS)
    context = multiprocessing.get_context("spawn")
    with ProcessPoolExecutor(WORKERS, mp_context=context) as pool:
        return list(pool.map(measure_random_pair, seeds, chunksize=4))


# ------------------------------------------------------------
# One set after reset
# ------------------------------------------------------------

# Pair 1 lies at 10 samples and -6.328125 steps. A fit on the search magnitude
# M reads this set as fr = 635.
def test_first_set_after_reset_reports_refined_offset():
    frequency = -6.328125
    reference = [(12000, 0)] * model.SUBCARRIERS
    estimates = []
    for o in range(model.OCCASIONS):
        point = []
        for k in range(model.SUBCARRIERS):
            z = 12000 * cmath.exp(1j * (math.pi / 8 + 2 * math.pi * frequency * o / 16 - 2 * math.pi * 10 * k / 1024))
            point.append((model.round_half_away(z.real), model.round_half_away(z.imag)))
        estimates.append([reference, point])

    estimator = model.Estimator()
    estimator.write(model.ADDRESS_CTRL, 0x00000222)
    for side, data in gen_cases.set_beats(estimates, 0, 2):
        estimator.beat(side, data)

    assert estimator.drop_count == 0 and len(estimator.reports) == 1
    report = model.split_report(estimator.reports[0])
    assert (report["carrier"], report["pair"]) == (0, 1)
    assert (report["time"], report["freq"]) == (80, 619)
    assert report["freq"] == round(64 * frequency) % 1024


def test_clean_set_is_the_written_set():
    offset = gen_cases.Offset(10.0, -6.328125, math.pi / 8)
    estimates = gen_cases.clean_set((12000, 0), [[gen_cases.tone(offset, 12000)]])
    for o in range(model.OCCASIONS):
        assert estimates[o][0] == [(12000, 0)] * model.SUBCARRIERS
        for k in range(model.SUBCARRIERS):
            z = 12000 * cmath.exp(1j * (math.pi / 8 + 2 * math.pi * offset.frequency * o / 16 - 2 * math.pi * 10 * k / 1024))
            assert estimates[o][1][k] == (model.round_half_away(z.real), model.round_half_away(z.imag)), (o, k)


# ------------------------------------------------------------
# Random noise-free pairs
# ------------------------------------------------------------

def test_random_pairs_meet_accuracy(random_pairs):
    misses = []
    for offset, amplitude, measured in random_pairs:
        errors = (time_error(measured, offset), freq_error(measured, offset))
        if measured.flat or abs(errors[0]) > TIME_ACCURACY or abs(errors[1]) > FREQ_ACCURACY:
            misses.append((offset, round(amplitude), measured, errors))
    assert len(random_pairs) == RANDOM_SETS
    assert misses == []


# Apart from rounding to the units of t and fr, the refined offset is closer to
# the true one than the nearest hypothesis.
def test_random_pairs_beat_nearest_hypothesis(random_pairs):
    misses = []
    for offset, amplitude, measured in random_pairs:
        time_limit = abs(8 * round(offset.delay) - 8 * offset.delay) + 0.5
        freq_limit = abs(64 * round(offset.frequency) - 64 * offset.frequency) + 0.5
        errors = (time_error(measured, offset), freq_error(measured, offset))
        if abs(errors[0]) > time_limit or abs(errors[1]) > freq_limit:
            misses.append((offset, round(amplitude), measured, errors))
    assert misses == []


# ------------------------------------------------------------
# Worst pair found
# ------------------------------------------------------------

# M can take the farther hypothesis up to about 0.91 step from the offset, and
# the fit from there errs most. This pair, 0.9015 step from the hypothesis that
# M takes, gave the largest fr error of a search around that point.
WORST_PAIR = gen_cases.Offset(5.0, -2.0985, 0.845)


def test_worst_pair_found_meets_accuracy():
    measured = measure_pair(WORST_PAIR, 12000)
    assert abs(time_error(measured, WORST_PAIR)) <= TIME_ACCURACY
    assert abs(freq_error(measured, WORST_PAIR)) <= FREQ_ACCURACY


def test_worst_pair_found_beats_nearest_hypothesis():
    measured = measure_pair(WORST_PAIR, 12000)
    assert measured.peak_frequency == 8 - 3
    assert abs(freq_error(measured, WORST_PAIR)) <= abs(64 * (-2) - 64 * WORST_PAIR.frequency) + 0.5


# ------------------------------------------------------------
# Fit amplitude
# ------------------------------------------------------------

@pytest.mark.parametrize("sr, si, amplitude", [
    (0, 0, 0),
    (3, 4, 5),
    (-3, -4, 5),
    (1, 1, 1),
    (1, 2, 2),
    (-7, 0, 7),
    (0, -343555, 343555),
    (242928, -242928, 343552),
    (-524288, -524288, 741455),
])
def test_amplitude(sr, si, amplitude):
    assert model.amplitude(sr, si) == amplitude


def test_amplitude_is_floor_of_magnitude():
    rng = random.Random(5)
    for _ in range(2000):
        sr = rng.randrange(-(1 << 19), 1 << 19)
        si = rng.randrange(-(1 << 19), 1 << 19)
        a = model.amplitude(sr, si)
        assert a * a <= sr * sr + si * si < (a + 1) * (a + 1)
        if sr * sr + si * si < 343556 ** 2:
            assert a < 1 << 19


# ------------------------------------------------------------
# Fraction
# ------------------------------------------------------------

@pytest.mark.parametrize("scale, numerator, denominator, expected", [
    (64, 0, 100, 0),
    (64, 1, 4, 16),
    (64, -1, 4, -16),
    (8, 1, 16, 1),
    (8, -1, 16, -1),
    (8, 1, 17, 0),
    (64, 63, 64, 63),
    (64, 505, 806, 40),
    (64, 64, 64, 64),
    (64, 165, 126, 64),
    (64, -165, 126, -64),
    (8, 50, 20, 8),
    (8, -50, 20, -8),
    (8, 1000000, 2, 8),
])
def test_fraction_rounds_and_is_limited_to_one_step(scale, numerator, denominator, expected):
    assert model.fraction(scale, numerator, denominator) == expected


# ------------------------------------------------------------
# Peak search on the fit amplitude
# ------------------------------------------------------------

def background_spectra(value=10):
    return [[(value, 0)] * model.FREQUENCIES for _ in range(model.HYPOTHESES)]


# At (64, 8) M = 912 and A = 854, at (64, 9) M = 880 and A = 905, so M takes
# f = 8 and A ranks f = 9 above it.
def ranked_spectra(below):
    spectra = background_spectra()
    spectra[64][8] = (800, 300)
    spectra[64][9] = (640, 640)
    spectra[64][7] = below
    spectra[63][8] = (300, 0)
    spectra[65][8] = (0, -300)
    return spectra


def test_search_magnitude_and_fit_amplitude_differ():
    assert (model.magnitude(800, 300), model.amplitude(800, 300)) == (912, 854)
    assert (model.magnitude(640, 640), model.amplitude(640, 640)) == (880, 905)


@pytest.mark.parametrize("below, freq", [((400, 0), 40), ((740, 0), 64)])
def test_neighbour_above_peak_moves_fraction_past_half_step(below, freq):
    measured = model.peak_search(ranked_spectra(below))
    assert (measured.peak_delay, measured.peak_frequency) == (64, 8)
    assert (measured.time, measured.freq, measured.flat) == (0, freq, False)

    # Quality stays on M
    total = 912 + 880 + model.magnitude(*below) + 600 + 10 * (model.HYPOTHESES * model.FREQUENCIES - 5)
    assert measured.quality == 912 * 4096 // total


@pytest.mark.parametrize("axis", ["frequency", "delay"])
def test_negative_denominator_is_flat(axis):
    spectra = background_spectra()
    spectra[64][8] = (1000, 375)
    for d, f in ((64, 7), (64, 9), (63, 8), (65, 8)):
        spectra[d][f] = (300, 0)
    neighbours = [(64, 7), (64, 9)] if axis == "frequency" else [(63, 8), (65, 8)]
    for d, f in neighbours:
        spectra[d][f] = (800, 800)

    # M = 1140 at the peak and 1100 beside it, A = 1068 and 1131
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.peak_frequency) == (64, 8)
    assert measured.flat and measured.quality == 0
    assert (measured.time, measured.freq) == (0, 0)


def test_delay_edge_ignores_delay_neighbour():
    spectra = background_spectra()
    spectra[0][3] = (1000, 375)
    spectra[0][2] = (300, 0)
    spectra[0][4] = (300, 0)
    spectra[1][3] = (800, 800)
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.peak_frequency, measured.flat) == (0, 3, False)
    assert (measured.time, measured.freq) == (-512, 704)
