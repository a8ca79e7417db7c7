import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kernels
import make_cases
import reference

KERNELS = {
    3: kernels.dft_odd,
    4: kernels.dft4,
    5: kernels.dft5,
    7: kernels.dft7,
    9: kernels.dft9,
    27: kernels.dft27,
    35: kernels.dft35,
}

# dft4 is exact. The 3-point output has two products, each off by at most 0.5 from rounding and 2 from
# the coefficient (half a step of 2^-14 on a 17-bit operand). A Winograd output has four (5-point) or six
# (7-point) products; their rounding adds 0.5 each and the rounded coefficients add up to 2.06 and 12.24 at
# full-scale inputs, as test_winograd_bound_derivation works out.
ERROR_BOUND = {4: 0, 3: 5, 5: 4.1, 7: 15.3}
WINOGRAD_PRODUCTS_PER_OUTPUT = {5: 4, 7: 6}

# the composite kernels have no tight closed-form bound, so these are twice the measured worst case
ERROR_TOLERANCE = {9: 14, 27: 56, 35: 110}

RMS_TOLERANCE = {3: 0.45, 5: 1.2, 7: 3.4, 9: 1.75, 27: 4.5, 35: 8.5}

PATH_SNR_DB = 74.0
PATH_PEAK_ERROR = 8.0
SI_MARGIN = 10000


def kernel_limit(size):
    return ERROR_BOUND.get(size, ERROR_TOLERANCE.get(size))


def kernel_inputs(size):
    rng = np.random.default_rng(1000 + size)
    inputs = [rng.integers(-32768, 32768, size=(size, 2)) for _ in range(150)]
    inputs += [rng.choice([-32768, 32767], size=(size, 2)) for _ in range(150)]

    # sign patterns that drive one output component to its extreme
    angles = 2 * np.pi * np.outer(np.arange(size), np.arange(size)) / size
    for k in range(size):
        for re_weight, im_weight in ((np.cos(angles[k]), np.sin(angles[k])), (-np.sin(angles[k]), np.cos(angles[k]))):
            for sign in (1, -1):
                re = np.where(sign * re_weight >= 0, 32767, -32768)
                im = np.where(sign * im_weight >= 0, 32767, -32768)
                inputs.append(np.stack([re, im], axis=1))
    return inputs


def kernel_error(size):
    errors = []
    for x in kernel_inputs(size):
        result = np.array(KERNELS[size]([(int(re), int(im)) for re, im in x]), dtype=float)
        exact = np.fft.fft(x[:, 0] + 1j * x[:, 1])
        errors.append(result[:, 0] - exact.real)
        errors.append(result[:, 1] - exact.imag)
    errors = np.concatenate(errors)
    return float(np.max(np.abs(errors))), float(np.sqrt(np.mean(errors ** 2)))


def kernel_ok(size):
    peak, rms = kernel_error(size)
    return peak <= kernel_limit(size) and rms <= RMS_TOLERANCE.get(size, 0.0)


def path_error(samples):
    snr_db, peak_re, peak_im = reference.dft_error(samples)
    return snr_db, max(peak_re, peak_im)


def path_ok(samples):
    snr_db, peak = path_error(samples)
    return snr_db >= PATH_SNR_DB and peak <= PATH_PEAK_ERROR


def si_ok(case):
    result = reference.demodulate(case.samples, case.channel_values)
    return result.si_word == case.si_word and result.si_margin >= SI_MARGIN


def overflow_ok(case, expected):
    return reference.demodulate(case.samples).overflow == expected


def case_body(name):
    for case_name, seed, qam, peak in make_cases.CASES:
        if case_name == name:
            return make_cases.synthesize(np.random.default_rng(seed), qam, peak)
    raise KeyError(name)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// model/make_cases.py")
    return [int(line, 16) for line in lines[1:]]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(words, field_bits, fields):
    values = []
    for word in words:
        parts = [signed((word >> (field_bits * i)) & ((1 << field_bits) - 1), field_bits) for i in range(fields)]
        for i in range(0, fields, 2):
            values.append((parts[i], parts[i + 1]))
    return values


@pytest.fixture(scope="module")
def bodies():
    return {name: case_body(name) for name, _, _, _ in make_cases.CASES}


# arithmetic primitives

def test_coefficient_tables():
    assert kernels.C3 == [16384, -8192, -8192]
    assert kernels.S3 == [0, 14189, -14189]
    assert kernels.W5 == [-20480, 9159, 15582, 25212, 5952]
    assert kernels.W7 == [-19115, 12031, 12946, 915, 7225, 14333, 5585, -8749]
    for table in (kernels.C3, kernels.S3, kernels.W5, kernels.W7,
                  kernels.CC9, kernels.SS9, kernels.CC27, kernels.SS27):
        assert all(-32768 <= c <= 32767 for c in table)
    for size, cosines, sines in ((9, kernels.CC9, kernels.SS9), (27, kernels.CC27, kernels.SS27)):
        for m in range(size):
            assert abs(cosines[m] - 16384 * math.cos(2 * math.pi * m / size)) <= 0.5
            assert abs(sines[m] - 16384 * math.sin(2 * math.pi * m / size)) <= 0.5


def test_mulc_rounds_half_up():
    assert kernels.mulc(1, 8192) == 1
    assert kernels.mulc(-1, 8192) == 0
    assert kernels.mulc(-3, 8192) == -1
    assert kernels.mulc(32767, 16384) == 32767
    assert kernels.mulc(-32768, 16384) == -32768


def test_round_sat():
    assert kernels.round_sat(1, 1) == (1, False)
    assert kernels.round_sat(-1, 1) == (0, False)
    assert kernels.round_sat(-3, 1) == (-1, False)
    assert kernels.round_sat(65534, 1) == (32767, False)
    assert kernels.round_sat(65535, 1) == (32767, True)
    assert kernels.round_sat(-65537, 1) == (-32768, False)
    assert kernels.round_sat(-65538, 1) == (-32768, True)
    assert kernels.round_sat(262139, 3) == (32767, False)
    assert kernels.round_sat(262140, 3) == (32767, True)


# kernels against a floating-point DFT

@pytest.mark.parametrize("size", sorted(KERNELS))
def test_kernel_accuracy(size):
    peak, rms = kernel_error(size)
    assert peak <= kernel_limit(size), "largest error %.2f" % peak
    assert rms <= RMS_TOLERANCE.get(size, 0.0), "rms error %.3f" % rms


def winograd_linear_error(size):
    """Largest error of any output component that the rounded coefficients alone cause, for inputs
    within 16 bits. The kernel is linear once mulc is an exact product, so the worst input puts every
    component at full scale with the sign of its weight."""
    exact_product = lambda x, c: x * c / 16384.0
    weights = np.zeros((2 * size, 2 * size))
    for column in range(2 * size):
        x = [(0.0, 0.0)] * size
        x[column // 2] = (1.0, 0.0) if column % 2 == 0 else (0.0, 1.0)
        original = kernels.mulc
        kernels.mulc = exact_product
        try:
            out = KERNELS[size](x)
        finally:
            kernels.mulc = original
        weights[0::2, column] = [re for re, _ in out]
        weights[1::2, column] = [im for _, im in out]
    angles = 2 * np.pi * np.outer(np.arange(size), np.arange(size)) / size
    exact = np.zeros((2 * size, 2 * size))
    exact[0::2, 0::2] = np.cos(angles)
    exact[0::2, 1::2] = np.sin(angles)
    exact[1::2, 0::2] = -np.sin(angles)
    exact[1::2, 1::2] = np.cos(angles)
    return float(np.max(np.abs(weights - exact).sum(axis=1)) * 32768)


@pytest.mark.parametrize("size", [5, 7])
def test_winograd_bound_derivation(size):
    derived = 0.5 * WINOGRAD_PRODUCTS_PER_OUTPUT[size] + winograd_linear_error(size)
    assert derived <= ERROR_BOUND[size] < derived + 0.1


def test_winograd_bound_detects_wrong_coefficient(monkeypatch):
    table = list(kernels.W7)
    table[0] += 2
    monkeypatch.setattr(kernels, "W7", table)
    assert 0.5 * WINOGRAD_PRODUCTS_PER_OUTPUT[7] + winograd_linear_error(7) > ERROR_BOUND[7]


def test_kernel_check_detects_wrong_cosine(monkeypatch):
    table = list(kernels.W5)
    table[1] += 8
    monkeypatch.setattr(kernels, "W5", table)
    assert not kernel_ok(5)
    assert not kernel_ok(35)


def test_kernel_check_detects_wrong_sine(monkeypatch):
    table = list(kernels.W7)
    table[6] += 1
    monkeypatch.setattr(kernels, "W7", table)
    assert not kernel_ok(7)


def test_kernel_check_detects_wrong_twiddle_sign(monkeypatch):
    table = list(kernels.SS27)
    table[5] = -table[5]
    monkeypatch.setattr(kernels, "SS27", table)
    assert not kernel_ok(27)


def test_kernel_check_detects_wrong_w9(monkeypatch):
    table = list(kernels.CC9)
    table[4] = table[2]
    monkeypatch.setattr(kernels, "CC9", table)
    assert not kernel_ok(9)


def test_kernel_check_detects_dft4_sign(monkeypatch):
    def swapped(xs):
        out = kernels.dft4(xs)
        return [out[0], out[3], out[2], out[1]]

    monkeypatch.setitem(KERNELS, 4, swapped)
    assert not kernel_ok(4)


# index maps

def test_index_maps_are_bijections():
    positions = {reference.input_position(n) for n in range(reference.BODY_SIZE)}
    carriers = {reference.carrier_position(k) for k in range(reference.BODY_SIZE)}
    assert len(positions) == reference.BODY_SIZE
    assert len(carriers) == reference.BODY_SIZE


def test_carrier_lists():
    assert reference.SI_CARRIERS[:4] == [0, 140, 210, 350]
    assert reference.SI_CARRIERS[-1] == 3710
    assert len(set(reference.SI_CARRIERS)) == 36
    assert len(reference.DATA_CARRIERS) == 3744
    assert sorted(reference.DATA_CARRIERS + reference.SI_CARRIERS) == list(range(reference.BODY_SIZE))


# whole body path against numpy.fft

@pytest.mark.parametrize("name", ["body0", "body1", "body5"])
def test_path_accuracy(bodies, name):
    snr_db, peak = path_error(bodies[name].samples)
    assert snr_db >= PATH_SNR_DB, "snr %.2f dB" % snr_db
    assert peak <= PATH_PEAK_ERROR, "largest error %.2f" % peak


def test_path_accuracy_impulse():
    samples = [(0, 0)] * reference.BODY_SIZE
    samples[1] = (2047, -2048)
    _, peak = path_error(samples)
    assert peak <= PATH_PEAK_ERROR, "largest error %.2f" % peak


def test_path_check_detects_wrong_output_map(bodies, monkeypatch):
    monkeypatch.setattr(reference, "carrier_position", lambda k: (k % 4, (11 * k) % 27, (23 * k) % 35))
    assert not path_ok(bodies["body0"].samples)


def test_path_check_detects_wrong_input_map(bodies, monkeypatch):
    monkeypatch.setattr(reference, "input_position", lambda n: (n % 4, (2 * n) % 27, n % 35))
    assert not path_ok(bodies["body0"].samples)


def test_path_check_detects_wrong_shift(bodies, monkeypatch):
    original = reference.pass2
    monkeypatch.setattr(reference, "pass2", lambda store, shift: original(store, shift - 1))
    assert not path_ok(bodies["body0"].samples)


def test_path_check_detects_wrong_coefficient(bodies, monkeypatch):
    table = list(kernels.W7)
    table[5] += 8
    monkeypatch.setattr(kernels, "W7", table)
    assert not path_ok(bodies["body0"].samples)


# overflow flag

def test_overflow_flag(bodies):
    assert overflow_ok(bodies["overflow0"], True)
    assert overflow_ok(bodies["body0"], False)


def test_overflow_check_detects_lost_flag(bodies, monkeypatch):
    original = reference.finish
    monkeypatch.setattr(reference, "finish", lambda values, shift: (original(values, shift)[0], False))
    assert not overflow_ok(bodies["overflow0"], True)


# SI decode

@pytest.mark.parametrize("name", ["body0", "body1", "body2", "body3", "body4", "body5"])
def test_si_word_sent_is_decoded(bodies, name):
    assert si_ok(bodies[name])


def test_si_decode_rules():
    zeros = [(0, 0)] * 36
    assert reference.si_decode(zeros, zeros)[:2] == (0, 0)

    chips = make_cases.walsh_chips(0x2a)
    values = [(int(c * 20000), 0) for c in chips]
    channel = [(32767, 0)] * 36
    word, margin, _, correlation = reference.si_decode(values, channel)
    assert word == 0x2a
    assert margin == 65535
    assert correlation[0x0a] < -65535


def test_si_check_detects_chips_one_carrier_late(monkeypatch):
    case = case_body("body2")
    monkeypatch.setattr(reference, "SI_CARRIERS", reference.SI_CARRIERS[1:] + reference.SI_CARRIERS[:1])
    case.channel_values = case.channel_values[1:] + case.channel_values[:1]
    assert not si_ok(case)


def test_si_check_detects_unconjugated_channel(bodies):
    case = case_body("body3")
    case.channel_values = [(re, -im) for re, im in case.channel_values]
    assert not si_ok(case)


# committed vectors

def test_cases_match_model():
    files, summary = make_cases.build_all()
    assert make_cases.case_failures(summary) == []
    assert make_cases.file_differences(files, make_cases.CASE_DIR) == []


def test_cases_check_detects_one_lsb_coefficient(monkeypatch):
    table = list(kernels.W7)
    table[1] += 1
    monkeypatch.setattr(kernels, "W7", table)
    files, _ = make_cases.build_all()
    assert make_cases.file_differences(files, make_cases.CASE_DIR) != []


def file_round_trip(name, swap_iq=False):
    directory = make_cases.CASE_DIR
    samples = unpack(read_hex(os.path.join(directory, name + ".smp")), 12, 4)
    channel = unpack(read_hex(os.path.join(directory, name + ".chv")), 16, 2)
    carriers = unpack(read_hex(os.path.join(directory, name + ".car")), 16, 4)
    (si,) = read_hex(os.path.join(directory, name + ".si"))
    if swap_iq:
        samples = [(im, re) for re, im in samples]
    result = reference.demodulate(samples, channel)
    expected_si = int(result.overflow) << 22 | result.si_word << 16 | result.si_margin
    return len(samples) == 3780 and len(carriers) == 3744 and carriers == result.data and si == expected_si


@pytest.mark.parametrize("name", ["body4", "overflow0"])
def test_case_files_round_trip(name):
    assert file_round_trip(name)


def test_round_trip_detects_swapped_fields():
    assert not file_round_trip("body4", swap_iq=True)


def test_index_lists_every_case():
    with open(os.path.join(make_cases.CASE_DIR, "index.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// model/make_cases.py")
    assert lines[1:] == [name for name, _, _, _ in make_cases.CASES]


@pytest.mark.parametrize("size", [4, 27, 35])
def test_kernel_output_within_stated_width(size):
    limit = reference.output_bound(size) + (0 if size == 4 else 64)
    largest = 0
    for x in kernel_inputs(size):
        for re, im in KERNELS[size]([(int(re), int(im)) for re, im in x]):
            largest = max(largest, abs(re), abs(im))
    assert largest <= limit
    assert reference.signed_width(limit) == {4: 18, 27: 22, 35: 22}[size]
