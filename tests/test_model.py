# ============================================================
# test_model.py : checks of the reference model
# ============================================================

import cmath
import math
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases  # noqa: E402
import tfoe_model as model  # noqa: E402


# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------

def tone_set(delay, frequency, amplitude=12000):
    reference = [(amplitude, 0)] * model.SUBCARRIERS
    estimates = []
    for o in range(model.OCCASIONS):
        point = []
        for k in range(model.SUBCARRIERS):
            z = amplitude * cmath.exp(1j * 2 * math.pi * (frequency * o / 16 - k * delay / 1024))
            point.append((round(z.real), round(z.imag)))
        estimates.append([reference, point])
    return estimates


def flat_spectra(value=0):
    return [[(value, 0)] * model.FREQUENCIES for _ in range(model.HYPOTHESES)]


def circular_error(freq, expected):
    return (freq - expected + 512) % 1024 - 512


def set_stream(carrier=0, points=2, estimates=None):
    if estimates is None:
        estimates = [[[(0, 0)] * model.SUBCARRIERS] * points] * model.OCCASIONS
    return gen_cases.set_beats(estimates, carrier, points)


def side_of(point, occasion, last=False, carrier=0):
    return model.pack_side(point, occasion, last, carrier)


# ------------------------------------------------------------
# Block exponent
# ------------------------------------------------------------

@pytest.mark.parametrize("components, exponent", [
    ([0, 0, 0], 15),
    ([1], 14),
    ([-1], 15),
    ([-2], 14),
    ([32767], 0),
    ([-32768], 0),
    ([16383], 1),
    ([16384], 0),
    ([-16384], 1),
    ([-16385], 0),
    ([3, -5], 12),
    ([0, 255, -256], 7),
])
def test_block_exponent(components, exponent):
    assert model.block_exponent(components) == exponent


def test_block_exponent_is_largest_safe_shift():
    for components in ([1200, -3], [-700, 90, 5], [-4096], [4095, -4096], [1, -1, 0]):
        e = model.block_exponent(components)
        assert all(-32768 <= x << e <= 32767 for x in components)
        assert any(not -32768 <= x << (e + 1) <= 32767 for x in components)


# ------------------------------------------------------------
# Conjugate product
# ------------------------------------------------------------

def test_conj_product_saturates_full_scale():
    assert model.conj_product((-32768, -32768), (-32768, -32768), 0, 0) == (32767, 0)


def test_conj_product_with_exponents():
    assert model.conj_product((3, -5), (1000, 2000), 12, 4) == (-7000, -11000)


def test_conj_product_rounds_half_up():
    assert model.conj_product((256, 0), (128, 0), 0, 0) == (1, 0)
    assert model.conj_product((-256, 0), (128, 0), 0, 0) == (0, 0)
    assert model.conj_product((0, 256), (128, 0), 0, 0) == (0, 1)


# ------------------------------------------------------------
# Sine table and lane
# ------------------------------------------------------------

def test_quarter_sine_table():
    assert len(model.QUARTER_SINE) == 257
    assert model.QUARTER_SINE[0] == 0
    assert model.QUARTER_SINE[1] == 13
    assert model.QUARTER_SINE[128] == 1447
    assert model.QUARTER_SINE[256] == 2047


def test_sine_quadrants():
    assert [model.sine(p) for p in (0, 256, 512, 768)] == [0, 2047, 0, -2047]
    assert [model.cosine(p) for p in (0, 256, 512, 768)] == [2047, 0, -2047, 0]
    assert model.sine(1) == 13 and model.sine(511) == 13
    assert model.sine(513) == -13 and model.sine(1023) == -13


def test_lane_constant_product_at_zero_delay():
    accumulator = model.lane_accumulate([(1000, 0)] * model.SUBCARRIERS, 64)
    assert accumulator == (96000, 0)
    assert model.entry(accumulator) == (750, 0)
    assert model.lane_accumulate([(-1000, 0)] * model.SUBCARRIERS, 64) == (-96000, 0)
    assert model.entry((-96000, 0)) == (-750, 0)


def test_lane_rotates_forward():
    products = [(0, 0)] * model.SUBCARRIERS
    products[256] = (1000, 0)
    assert model.lane_accumulate(products, 65) == (0, 125)


def test_entry_floors():
    assert model.entry((-1, 129)) == (-1, 1)


def test_lanes_do_not_change_entries():
    reference, point = tone_set(9.3, 0)[0]
    products = model.pair_products(point, reference, 1, 1)
    reference = model.correlate(products, 8)
    for lanes in (7, 9, 12):
        assert model.correlate(products, lanes) == reference
    assert [model.passes(lanes) for lanes in (7, 8, 12)] == [19, 16, 11]


# ------------------------------------------------------------
# Occasion combiner
# ------------------------------------------------------------

def test_magnitude():
    assert model.magnitude(3, 4) == 5
    assert model.magnitude(-100, 100) == 137
    assert model.magnitude(0, -8) == 8


def test_combine_equal_occasions_peaks_at_zero_offset():
    sums = model.combine_sums([(1000, 0)] * 4, [3, 3, 3, 3])
    assert sums[8] == (4000, 0)
    assert sums[0] == (0, 0)
    assert max(range(16), key=lambda f: model.magnitude(*sums[f])) == 8


def test_combine_aligns_scales():
    aligned = model.combine([(1000, 0), (2000, 0), (4000, 0), (1000, 0)], [3, 4, 5, 3])
    assert aligned == model.combine([(1000, 0)] * 4, [3, 3, 3, 3])
    assert model.align([(-3, 5), (7, 7)], [2, 1]) == [(-2, 2), (7, 7)]


def test_combine_follows_phase_step():
    step = 2 * math.pi * 3 / 16
    entries = [(round(2000 * math.cos(step * o)), round(2000 * math.sin(step * o))) for o in range(4)]
    magnitudes = model.combine(entries, [0, 0, 0, 0])
    assert max(range(16), key=lambda f: magnitudes[f]) == 11


# ------------------------------------------------------------
# Peak search
# ------------------------------------------------------------

def test_peak_interpolation_by_hand():
    spectra = flat_spectra(10)
    spectra[70][7] = (610, 0)
    spectra[70][8] = (1010, 0)
    spectra[70][9] = (810, 0)
    spectra[69][8] = (510, 0)
    spectra[71][8] = (710, 0)
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.peak_frequency) == (70, 8)
    assert (measured.time, measured.freq, measured.quality, measured.flat) == (49, 11, 171, False)


def test_peak_ties_go_to_smaller_delay_then_frequency():
    spectra = flat_spectra()
    spectra[40][1] = (900, 0)
    spectra[30][5] = (0, -900)
    spectra[30][3] = (-900, 0)
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.peak_frequency) == (30, 3)


def test_peak_at_minus_8_25_steps_is_496():
    spectra = flat_spectra()
    spectra[64][0] = (1000, 0)
    spectra[64][15] = (900, 0)
    spectra[64][1] = (700, 0)
    spectra[63][0] = (500, 0)
    spectra[65][0] = (500, 0)
    measured = model.peak_search(spectra)
    assert (measured.time, measured.freq) == (0, 496)


def test_channel_at_minus_8_25_steps_is_496():
    estimates = gen_cases.channel_set("carriers-0", [gen_cases.Offset(2.0, -8.25, 0.195)])
    measured = model.measure_set(estimates, 2).measurements[0]
    assert (measured.peak_delay, measured.peak_frequency, measured.freq) == (66, 0, 496)


@pytest.mark.parametrize("delay, time", [(0, -512), (127, 504)])
def test_peak_at_delay_edge_is_not_interpolated(delay, time):
    spectra = flat_spectra()
    spectra[delay][8] = (1000, 0)
    spectra[delay][7] = (400, 0)
    spectra[delay][9] = (400, 0)
    spectra[1 if delay == 0 else 126][8] = (900, 0)
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.time, measured.freq, measured.flat) == (delay, time, 0, False)


def test_flat_row_gives_no_estimate():
    spectra = flat_spectra()
    spectra[10] = [(500, 0)] * model.FREQUENCIES
    measured = model.peak_search(spectra)
    assert (measured.peak_delay, measured.peak_frequency) == (10, 0)
    assert measured.flat and measured.quality == 0
    assert model.peak_search(flat_spectra()).flat


# ------------------------------------------------------------
# Whole pair
# ------------------------------------------------------------

@pytest.mark.parametrize("delay", [0, 5, -17, 40, -63, 3.25, 10.4, -7.6])
def test_pure_delay(delay):
    measured = model.measure_set(tone_set(delay, 0), 2).measurements[0]
    assert measured.peak_delay == 64 + round(delay)
    assert abs(measured.time - 8 * delay) <= 1


@pytest.mark.parametrize("frequency, tolerance", [(0, 1), (1, 1), (-3, 1), (5, 1),
                                                  (2.2, 4), (-3.1, 4), (6.15, 4)])
def test_pure_frequency_offset(frequency, tolerance):
    measured = model.measure_set(tone_set(0, frequency), 2).measurements[0]
    assert measured.peak_delay == 64 and measured.time == 0
    assert abs(circular_error(measured.freq, 64 * frequency)) <= tolerance


def test_all_zero_pair_is_flat():
    estimates = tone_set(4, 1)
    for occasion in estimates:
        occasion[1] = [(0, 0)] * model.SUBCARRIERS
    result = model.measure_set(estimates, 2)
    assert [row[1] for row in result.exponents] == [15] * 4
    assert result.measurements[0].flat and result.measurements[0].quality == 0


# ------------------------------------------------------------
# Tracking filter and report word
# ------------------------------------------------------------

def measurement(time, freq, flat=False):
    return model.Measurement(64, 8, time, freq, 100, flat)


def test_filter_first_update_takes_measurement():
    state = model.filter_update(model.FilterState(), measurement(80, 1000), 2, 2)
    assert model.filter_output(state) == (80, 1000)
    assert model.filter_output(model.FilterState()) == (0, 0)


def test_filter_time_converges():
    state = model.FilterState(True, 0, 0)
    outputs = []
    for _ in range(40):
        state = model.filter_update(state, measurement(80, 0), 2, 2)
        outputs.append(model.filter_output(state)[0])
    assert outputs[:3] == [20, 35, 46]
    assert outputs[-1] == 80

    state = model.filter_update(model.FilterState(True, 0, 0), measurement(-100, 0), 3, 2)
    assert model.filter_output(state)[0] == -12


def test_filter_frequency_wraps():
    state = model.FilterState(True, 0, 256 * 1000)
    outputs = []
    for _ in range(30):
        state = model.filter_update(state, measurement(0, 20), 2, 1)
        outputs.append(model.filter_output(state)[1])
    assert outputs[:2] == [1022, 9]
    assert outputs[-1] == 20


def test_filter_ignores_flat_measurement():
    state = model.FilterState(True, 1234, 5678)
    assert model.filter_update(state, measurement(300, 300, flat=True), 0, 0) == state
    assert model.filter_update(model.FilterState(), measurement(300, 300, flat=True), 0, 0).valid is False


def test_report_word():
    assert model.report_word(2, 3, 0xAB, 496, -512) == 0xBAB7C200
    assert model.report_word(0, 1, 0, 0, -1) == 0x100003FF
    assert model.split_report(0xBAB7C200) == {"carrier": 2, "pair": 3, "quality": 0xAB,
                                              "freq": 496, "time": -512}


# ------------------------------------------------------------
# Framing
# ------------------------------------------------------------

def test_set_starts_in_first_beat_after_reset():
    estimator = model.Estimator()
    estimator.beat(side_of(0, 0), 0)
    assert estimator.read(model.ADDRESS_STATUS) == model.STATUS_SET_OPEN
    assert estimator.read(model.ADDRESS_DROP_COUNT) == 0


def test_beat_after_boundary_must_start_a_set():
    estimator = model.Estimator()
    estimator.beat(side_of(1, 0), 0)
    assert estimator.read(model.ADDRESS_IRQ_STATUS) == model.FRAME_ERROR
    assert estimator.read(model.ADDRESS_STATUS) == model.STATUS_DISCARDING
    assert estimator.drop_count == 1


def test_discarding_counts_one_error():
    estimator = model.Estimator()
    estimator.beat(side_of(0, 2), 0)
    for _ in range(100):
        estimator.beat(side_of(3, 1), 0)
    assert estimator.drop_count == 1


def test_resynchronization_by_count():
    estimator = model.Estimator()
    estimator.beat(side_of(0, 1), 0)
    for _ in range(model.BEATS - 2):
        estimator.beat(side_of(0, 0), 0)
    assert estimator.record is None
    estimator.beat(side_of(0, 0), 0)
    assert estimator.record is None
    estimator.beat(side_of(0, 0), 0)
    assert estimator.record is not None and estimator.drop_count == 1


def test_misplaced_last_is_a_boundary():
    estimator = model.Estimator()
    stream = set_stream()
    for side, data in stream[:100]:
        estimator.beat(side, data)
    estimator.beat(stream[100][0] | 0x10, stream[100][1])
    assert estimator.drop_count == 1 and estimator.record is None
    estimator.beat(*stream[0])
    assert estimator.record is not None


@pytest.mark.parametrize("field, value", [("point", 2), ("occasion", 1), ("carrier", 2)])
def test_wrong_field_drops_set(field, value):
    estimator = model.Estimator()
    stream = set_stream(points=2)
    for side, data in stream[:500]:
        estimator.beat(side, data)
    estimator.beat(*gen_cases.with_side(stream[500], **{field: value}))
    assert estimator.record is None and estimator.drop_count == 1


def test_missing_last_on_final_beat_drops_set_and_next_is_taken():
    estimator = model.Estimator()
    estimator.write(model.ADDRESS_CTRL, 0x222)
    stream = set_stream(points=2)
    for side, data in stream[:-1]:
        estimator.beat(side, data)
    estimator.beat(stream[-1][0] & ~0x10, stream[-1][1])
    assert estimator.reports == [] and estimator.drop_count == 1
    for side, data in stream:
        estimator.beat(side, data)
    assert len(estimator.reports) == 1 and estimator.set_count == 1


def test_spare_sideband_bit_is_ignored():
    estimator = model.Estimator()
    estimator.write(model.ADDRESS_CTRL, 0x222)
    for index, (side, data) in enumerate(set_stream(points=2)):
        estimator.beat(side | ((index & 1) << 7), data)
    assert estimator.drop_count == 0 and len(estimator.reports) == 1


# ------------------------------------------------------------
# Set record and registers
# ------------------------------------------------------------

def test_register_reset_values():
    estimator = model.Estimator(lanes=11)
    values = [estimator.read(address) for address in range(8)]
    assert values == [0x5446010B, 0x422, 0, 0, 0, 1, 0, 0]
    assert [estimator.read(address) for address in (0x08, 0x81, 0xFF)] == [0, 0, 0]


def test_points_write_filter():
    estimator = model.Estimator()
    estimator.write(model.ADDRESS_CTRL, 0xFFFFFFFF)
    assert estimator.read(model.ADDRESS_CTRL) == 0x477
    for points in (0, 1, 5, 6, 7):
        estimator.write(model.ADDRESS_CTRL, (points << 8) | 0x13)
        assert estimator.read(model.ADDRESS_CTRL) == 0x413
    estimator.write(model.ADDRESS_CTRL, 0x200)
    assert estimator.read(model.ADDRESS_CTRL) == 0x200


def test_read_only_and_unmapped_writes():
    estimator = model.Estimator()
    for address in (model.ADDRESS_ID, model.ADDRESS_STATUS, model.ADDRESS_SET_COUNT,
                    model.ADDRESS_DROP_COUNT, 0x08, 0x81, 0x85):
        estimator.write(address, 0xFFFFFFFF)
    assert [estimator.read(address) for address in range(8)] == [0x54460100 | estimator.lanes, 0x422, 0, 0, 0, 1, 0, 0]


def test_irq_status_write_one_to_clear():
    estimator = model.Estimator()
    estimator.beat(side_of(2, 0, last=True), 0)
    estimator.write(model.ADDRESS_IRQ_ENABLE, 0xFFFFFFFF)
    assert estimator.read(model.ADDRESS_IRQ_ENABLE) == 3 and estimator.interrupt
    estimator.write(model.ADDRESS_IRQ_STATUS, model.SET_DONE)
    assert estimator.read(model.ADDRESS_IRQ_STATUS) == model.FRAME_ERROR
    estimator.write(model.ADDRESS_IRQ_STATUS, model.FRAME_ERROR)
    assert estimator.read(model.ADDRESS_IRQ_STATUS) == 0 and not estimator.interrupt


def test_drop_count_saturates():
    estimator = model.Estimator()
    estimator.drop_count = 0xFFFE
    for _ in range(3):
        estimator.beat(side_of(0, 0, last=True), 0)
    assert estimator.read(model.ADDRESS_DROP_COUNT) == 0xFFFF


def test_ctrl_write_during_set_applies_to_next_set():
    estimator = model.Estimator()
    estimator.write(model.ADDRESS_CTRL, 0x222)
    stream = set_stream(carrier=1, points=2)
    for side, data in stream[:2000]:
        estimator.beat(side, data)
    estimator.write(model.ADDRESS_CTRL, 0x305)
    for side, data in stream[2000:]:
        estimator.beat(side, data)
    assert estimator.sets[-1].record == model.SetRecord(2, 1, 2, 2)
    assert estimator.drop_count == 0
    estimator.beat(*set_stream(carrier=1, points=3)[0])
    assert estimator.record == model.SetRecord(3, 1, 5, 0)


def test_clear_and_core_reset():
    estimator = model.Estimator()
    estimator.write(model.ADDRESS_CTRL, 0x222)
    estimates = tone_set(6, 2)
    for side, data in gen_cases.set_beats(estimates, 1, 2):
        estimator.beat(side, data)
    assert estimator.filters[(1, 1)].valid
    estimator.write(model.ADDRESS_COMMAND, 1)
    assert not estimator.filters[(1, 1)].valid

    for side, data in gen_cases.set_beats(estimates, 1, 2)[:900]:
        estimator.beat(side, data)
    estimator.write(model.ADDRESS_IRQ_ENABLE, 0)
    estimator.core_reset()
    assert estimator.record is None and not estimator.discarding
    assert [estimator.read(address) for address in range(8)] == [0x54460100 | estimator.lanes, 0x422, 0, 0, 0, 1, 0, 0]
    assert len(estimator.reports) == 1
    estimator.beat(*gen_cases.set_beats(estimates, 1, 2)[0])
    assert estimator.record.points == 4 and estimator.drop_count == 0


# ------------------------------------------------------------
# Written cases
# ------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_written_case_matches_model(name):
    assert gen_cases.replay(name, gen_cases.CASE_DIRECTORY, model.LANES) == []
