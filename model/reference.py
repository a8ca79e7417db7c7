import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kernels

BODY_SIZE = 3780
FACTORS = (4, 27, 35)
PASS_SHIFTS = (1, 2, 3)
INPUT_SHIFT = 4
INPUT_BITS = 12
CHANNEL_BITS = 16
SI_COUNT = 36
WALSH_SIZE = 32
WEIGHT_SHIFT = 15
MARGIN_MAX = 65535

SI_CARRIERS = [105 * i + 35 * (i % 2) for i in range(SI_COUNT)]
DATA_CARRIERS = [k for k in range(BODY_SIZE) if k not in set(SI_CARRIERS)]


def input_position(n):
    return (n % 4, n % 27, n % 35)


def carrier_position(k):
    return (k % 4, (11 * k) % 27, (12 * k) % 35)


def new_store():
    return [[[(0, 0)] * 35 for _ in range(27)] for _ in range(4)]


def load(samples):
    if len(samples) != BODY_SIZE:
        raise ValueError("a body has %d samples, got %d" % (BODY_SIZE, len(samples)))
    low = -(1 << (INPUT_BITS - 1))
    high = (1 << (INPUT_BITS - 1)) - 1
    store = new_store()
    for n, (re, im) in enumerate(samples):
        if not (low <= re <= high and low <= im <= high):
            raise ValueError("sample %d out of the 12-bit range: %r" % (n, (re, im)))
        p1, p2, p3 = input_position(n)
        store[p1][p2][p3] = (re << INPUT_SHIFT, im << INPUT_SHIFT)
    return store


def finish(values, shift):
    out = []
    overflow = False
    for z in values:
        y, clamped = kernels.round_sat_complex(z, shift)
        out.append(y)
        overflow = overflow or clamped
    return out, overflow


def pass1(store, shift):
    overflow = False
    for p2 in range(27):
        for p3 in range(35):
            line = [store[p1][p2][p3] for p1 in range(4)]
            result, clamped = finish(kernels.dft4(line), shift)
            overflow = overflow or clamped
            for p1 in range(4):
                store[p1][p2][p3] = result[p1]
    return overflow


def pass2(store, shift):
    overflow = False
    for p1 in range(4):
        for p3 in range(35):
            line = [store[p1][p2][p3] for p2 in range(27)]
            result, clamped = finish(kernels.dft27(line), shift)
            overflow = overflow or clamped
            for p2 in range(27):
                store[p1][p2][p3] = result[p2]
    return overflow


def pass3(store, shift):
    overflow = False
    for p1 in range(4):
        for p2 in range(27):
            result, clamped = finish(kernels.dft35(store[p1][p2]), shift)
            overflow = overflow or clamped
            store[p1][p2] = result
    return overflow


def transform(samples):
    store = load(samples)
    overflow = [pass1(store, PASS_SHIFTS[0]), pass2(store, PASS_SHIFTS[1]), pass3(store, PASS_SHIFTS[2])]
    carriers = []
    for k in range(BODY_SIZE):
        p1, p2, p3 = carrier_position(k)
        carriers.append(store[p1][p2][p3])
    return carriers, overflow


def si_decode(si_values, channel):
    if len(si_values) != SI_COUNT or len(channel) != SI_COUNT:
        raise ValueError("SI decode needs %d carriers and %d channel values" % (SI_COUNT, SI_COUNT))

    chips = [0] * WALSH_SIZE
    for i in range(SI_COUNT):
        y_re, y_im = si_values[i]
        h_re, h_im = channel[i]
        weight = h_re * y_re + h_im * y_im
        chips[i % WALSH_SIZE] += (weight + (1 << (WEIGHT_SHIFT - 1))) >> WEIGHT_SHIFT

    correlation = []
    for r in range(WALSH_SIZE):
        total = 0
        for c in range(WALSH_SIZE):
            if bin(r & c).count("1") % 2:
                total -= chips[c]
            else:
                total += chips[c]
        correlation.append(total)

    best = 0
    for r in range(1, WALSH_SIZE):
        if abs(correlation[r]) > abs(correlation[best]):
            best = r
    runner_up = max(abs(correlation[r]) for r in range(WALSH_SIZE) if r != best)
    margin = min(MARGIN_MAX, abs(correlation[best]) - runner_up)
    word = (int(correlation[best] < 0) << 5) | best
    return word, margin, chips, correlation


class BodyResult:
    def __init__(self, carriers, pass_overflow, channel):
        self.carriers = carriers
        self.pass_overflow = pass_overflow
        self.overflow = any(pass_overflow)
        self.data = [carriers[k] for k in DATA_CARRIERS]
        self.si = [carriers[k] for k in SI_CARRIERS]
        if channel is None:
            self.si_word, self.si_margin = 0, 0
            self.chips, self.correlation = None, None
        else:
            self.si_word, self.si_margin, self.chips, self.correlation = si_decode(self.si, channel)


def demodulate(samples, channel=None):
    carriers, pass_overflow = transform(samples)
    return BodyResult(carriers, pass_overflow, channel)


def float_reference(samples):
    x = np.array([complex(re, im) for re, im in samples])
    gain = 2.0 ** (INPUT_SHIFT - sum(PASS_SHIFTS))
    return np.fft.fft(x) * gain


def dft_error(samples, carriers=None):
    if carriers is None:
        carriers, _ = transform(samples)
    fixed = np.array([complex(re, im) for re, im in carriers])
    exact = float_reference(samples)
    error = fixed - exact
    snr_db = 10 * math.log10(np.sum(np.abs(exact) ** 2) / np.sum(np.abs(error) ** 2))
    return snr_db, float(np.max(np.abs(error.real)).item()), float(np.max(np.abs(error.imag)).item())


def output_bound(size):
    # largest |re| or |im| of a size-point DFT of inputs within 16 bits
    worst = 0.0
    for k in range(size):
        angles = [2 * math.pi * n * k / size for n in range(size)]
        worst = max(worst, sum(abs(math.cos(a)) + abs(math.sin(a)) for a in angles))
    return math.floor(worst * 32768 + 0.5)


def signed_width(bound):
    width = 1
    while (1 << (width - 1)) < bound:
        width += 1
    return width


def main():
    parser = argparse.ArgumentParser(description="fixed-point body transform against a floating-point DFT")
    parser.add_argument("--bodies", type=int, default=20)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--qam", type=int, choices=(4, 16), default=16)
    parser.add_argument("--peak", type=float, default=None, help="peak |I| or |Q| of the input, 12-bit units")
    args = parser.parse_args()

    import make_cases

    peak = make_cases.BODY_PEAK if args.peak is None else args.peak

    rng = np.random.default_rng(args.seed)
    figures = []
    overflows = 0
    pass_overflows = [0, 0, 0]
    for body in range(args.bodies):
        case = make_cases.synthesize(rng, args.qam, peak)
        result = demodulate(case.samples, case.channel_values)
        snr_db, peak_re, peak_im = dft_error(case.samples, result.carriers)
        figures.append(snr_db)
        overflows += result.overflow
        pass_overflows = [count + flag for count, flag in zip(pass_overflows, result.pass_overflow)]
        sent = "ok" if result.si_word == case.si_word else "WRONG"
        print("body %2d  snr %.2f dB  peak error %.2f / %.2f lsb  overflow %d  si %02x %s margin %d"
              % (body, snr_db, peak_re, peak_im, result.overflow, result.si_word, sent, result.si_margin))
    print("peak %.0f: snr min %.2f dB  mean %.2f dB  max %.2f dB, overflow in %d of %d bodies (passes %d %d %d)"
          % (peak, min(figures), sum(figures) / len(figures), max(figures), overflows, len(figures),
             *pass_overflows))

    # the 4-point kernel is exact, the others may be off by some tens of lsb
    for size, slack in ((4, 0), (27, 64), (35, 64)):
        bound = output_bound(size)
        print("%2d-point output before the shift: |re|, |im| <= %.0f, %d bits signed"
              % (size, bound, signed_width(bound + slack)))


if __name__ == "__main__":
    main()
