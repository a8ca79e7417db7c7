import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference

GENERATOR = "model/make_cases.py"
CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# peak |I| or |Q| of a normal body, in 12-bit units
BODY_PEAK = 1024
# overflow0 is driven this far past full scale and clipped
OVERDRIVE = 4.0
# a channel gain of 1 is sent as 4096
CHANNEL_UNIT = 4096

CASES = [
    ("body0", 1000, 4, BODY_PEAK),
    ("body1", 1001, 16, BODY_PEAK),
    ("body2", 1002, 4, BODY_PEAK),
    ("body3", 1003, 16, BODY_PEAK),
    ("body4", 1004, 4, BODY_PEAK),
    ("body5", 1005, 16, BODY_PEAK),
    ("overflow0", 1100, 16, OVERDRIVE * 2047),
]


class Case:
    pass


def constellation(rng, qam, count):
    if qam == 4:
        levels = np.array([-1.0, 1.0])
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    points = rng.choice(levels, size=count) + 1j * rng.choice(levels, size=count)
    return points / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


def walsh_chips(word):
    sign = -1.0 if word & 0x20 else 1.0
    row = word & 0x1f
    chips = []
    for i in range(reference.SI_COUNT):
        parity = bin(row & (i % reference.WALSH_SIZE)).count("1") % 2
        chips.append(sign * (-1.0 if parity else 1.0))
    return np.array(chips)


def mild_channel(rng):
    # a direct path and two weak echoes within 48 samples
    carriers = np.arange(reference.BODY_SIZE)
    response = np.exp(1j * rng.uniform(0, 2 * np.pi)) * np.ones(reference.BODY_SIZE, dtype=complex)
    for _ in range(2):
        gain = rng.uniform(0.05, 0.3) * np.exp(1j * rng.uniform(0, 2 * np.pi))
        delay = rng.integers(1, 48)
        response += gain * np.exp(-2j * np.pi * carriers * delay / reference.BODY_SIZE)
    return response / np.sqrt(np.mean(np.abs(response) ** 2))


def to_int12(value):
    return int(min(2047, max(-2048, round(value))))


def synthesize(rng, qam, peak=BODY_PEAK):
    case = Case()
    case.qam = qam
    case.si_word = int(rng.integers(0, 64))

    symbols = np.zeros(reference.BODY_SIZE, dtype=complex)
    symbols[reference.DATA_CARRIERS] = constellation(rng, qam, len(reference.DATA_CARRIERS))
    symbols[reference.SI_CARRIERS] = walsh_chips(case.si_word)
    channel = mild_channel(rng)

    time = np.fft.ifft(symbols * channel)
    scale = peak / max(np.max(np.abs(time.real)), np.max(np.abs(time.imag)))
    time *= scale
    case.samples = [(to_int12(z.real), to_int12(z.imag)) for z in time]
    case.clipped = sum(1 for z in time for v in (z.real, z.imag) if v > 2047.5 or v < -2048.5)

    case.channel_values = []
    for k in reference.SI_CARRIERS:
        h = channel[k] * CHANNEL_UNIT
        case.channel_values.append((int(round(h.real)), int(round(h.imag))))
    return case


def hex_field(value, bits):
    return value & ((1 << bits) - 1)


def render(name, seed, qam, peak):
    rng = np.random.default_rng(seed)
    case = synthesize(rng, qam, peak)
    result = reference.demodulate(case.samples, case.channel_values)

    modulation = "QPSK" if qam == 4 else "16-QAM"
    title = "// %s: case %s, seed %d, %s data, SI word %02x" % (GENERATOR, name, seed, modulation, case.si_word)
    files = {}

    lines = [title]
    for beat in range(reference.BODY_SIZE // 2):
        i0, q0 = case.samples[2 * beat]
        i1, q1 = case.samples[2 * beat + 1]
        word = hex_field(i0, 12) | hex_field(q0, 12) << 12 | hex_field(i1, 12) << 24 | hex_field(q1, 12) << 36
        lines.append("%012x" % word)
    files[name + ".smp"] = lines

    lines = [title]
    for h_re, h_im in case.channel_values:
        lines.append("%08x" % (hex_field(h_re, 16) | hex_field(h_im, 16) << 16))
    files[name + ".chv"] = lines

    lines = [title]
    for beat in range(len(result.data) // 2):
        i0, q0 = result.data[2 * beat]
        i1, q1 = result.data[2 * beat + 1]
        word = hex_field(i0, 16) | hex_field(q0, 16) << 16 | hex_field(i1, 16) << 32 | hex_field(q1, 16) << 48
        lines.append("%016x" % word)
    files[name + ".car"] = lines

    si = int(result.overflow) << 22 | result.si_word << 16 | result.si_margin
    files[name + ".si"] = [title, "%06x" % si]
    return case, result, files


def build_all():
    files = {}
    summary = []
    for name, seed, qam, peak in CASES:
        case, result, case_files = render(name, seed, qam, peak)
        files.update(case_files)
        summary.append((name, case, result))
    files["index.txt"] = ["// %s: cases, one name a line" % GENERATOR] + [name for name, _, _, _ in CASES]
    return files, summary


def case_failures(summary):
    failures = []
    for name, case, result in summary:
        if name.startswith("overflow"):
            if not result.overflow:
                failures.append("%s: the overflow flag is not set" % name)
            continue
        if result.overflow:
            failures.append("%s: the overflow flag is set" % name)
        if result.si_word != case.si_word:
            failures.append("%s: SI word %02x decoded, %02x sent" % (name, result.si_word, case.si_word))
        if case.clipped:
            failures.append("%s: %d clipped components" % (name, case.clipped))
    return failures


def file_differences(files, directory):
    failures = []
    for filename, lines in sorted(files.items()):
        path = os.path.join(directory, filename)
        if not os.path.exists(path):
            failures.append("%s is missing" % path)
            continue
        with open(path) as handle:
            if handle.read() != "\n".join(lines) + "\n":
                failures.append("%s differs from the model" % path)
    return failures


def main():
    parser = argparse.ArgumentParser(description="write the body test vectors")
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    args = parser.parse_args()

    files, summary = build_all()
    for name, case, result in summary:
        print("%-10s word %02x sent %02x  margin %5d  overflow %d (passes %s)  clipped %d"
              % (name, result.si_word, case.si_word, result.si_margin, result.overflow,
                 "".join(str(int(flag)) for flag in result.pass_overflow), case.clipped))

    failures = case_failures(summary)
    if args.check:
        failures += file_differences(files, args.out)
    else:
        for filename, lines in sorted(files.items()):
            with open(os.path.join(args.out, filename), "w") as handle:
                handle.write("\n".join(lines) + "\n")

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
