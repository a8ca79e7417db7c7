#!/usr/bin/env python3
"""Drive random and full-scale vectors through the lane kernels and compare
every output exactly with model/kernels.py."""

import argparse
import math
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import kernels  # noqa: E402

RTL_FILES = ["lane_pkg.sv", "dft3_kernel.sv", "dft4_kernel.sv", "dft5_kernel.sv",
             "dft7_kernel.sv", "dft9_kernel.sv", "twiddle_mult.sv", "round_shift_sat.sv"]
TB_FILES = ["vector_port.sv", "kernels_tb.sv"]

# name: (points, input width); these match the instances in kernels_tb.sv
DFT_PORTS = {
    "dft3_16": (3, 16),
    "dft3_20": (3, 20),
    "dft4_16": (4, 16),
    "dft5_16": (5, 16),
    "dft5_20": (5, 20),
    "dft7_16": (7, 16),
    "dft9_16": (9, 16),
}
TWIDDLE_PORTS = {
    "twiddle27_20": (27, 20),
    "twiddle9_18": (9, 18),
}
ROUND_PORT = ("round_22", 22)
CORNER_POINTS = (5, 7)


def dft_reference(points, xs):
    if points == 4:
        return kernels.dft4(xs)
    if points == 5:
        return kernels.dft5(xs)
    if points == 7:
        return kernels.dft7(xs)
    if points == 9:
        return kernels.dft9(xs)
    return kernels.dft_odd(xs)


def full_scale(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def extreme_dft_vectors(points, width):
    """Inputs at full scale with the signs that drive each output component of
    the true DFT to its largest and smallest value, plus constant patterns."""
    low, high = full_scale(width)
    vectors = [[(low, low)] * points, [(high, high)] * points,
               [(low, high)] * points, [(high, low)] * points]
    for k in range(points):
        for part in (0, 1):
            for direction in (1, -1):
                vector = []
                for n in range(points):
                    angle = 2 * math.pi * n * k / points
                    # X_k = sum x_n (cos - j sin)
                    if part == 0:
                        weights = (math.cos(angle), math.sin(angle))
                    else:
                        weights = (-math.sin(angle), math.cos(angle))
                    vector.append(tuple(high if direction * w > 1e-12 else low
                                        for w in weights))
                vectors.append(vector)
    if points in CORNER_POINTS:
        # every component at either limit, which includes the largest operand of each product
        for bits in range(1 << (2 * points)):
            parts = [high if bits >> i & 1 else low for i in range(2 * points)]
            vectors.append(list(zip(parts[:points], parts[points:])))
    return vectors


def random_dft_vectors(points, width, count, rng):
    low, high = full_scale(width)
    vectors = []
    for index in range(count):
        if index % 4 == 3:
            # mostly full-scale values
            pick = lambda: rng.choice((low, high, low + 1, high - 1, 0, -1, 1))
        else:
            pick = lambda: rng.randint(low, high)
        vectors.append([(pick(), pick()) for _ in range(points)])
    return vectors


def write_vectors(path, rows):
    with open(path, "w") as handle:
        handle.write("%d\n" % len(rows))
        for row in rows:
            handle.write(" ".join(str(v) for v in row) + "\n")


def build_cases(count, rng):
    cases = {}
    for name, (points, width) in DFT_PORTS.items():
        vectors = extreme_dft_vectors(points, width) + random_dft_vectors(points, width, count, rng)
        rows = []
        expected = []
        for xs in vectors:
            rows.append([re for re, _ in xs] + [im for _, im in xs])
            out = dft_reference(points, xs)
            expected.append([re for re, _ in out] + [im for _, im in out])
        cases[name] = (rows, expected)

    for name, (size, width) in TWIDDLE_PORTS.items():
        cos_table = kernels.CC27 if size == 27 else kernels.CC9
        sin_table = kernels.SS27 if size == 27 else kernels.SS9
        low, high = full_scale(width)
        inputs = [(m, re, im) for m in range(size) for re in (low, high) for im in (low, high)]
        inputs += [(rng.randrange(size), rng.randint(low, high), rng.randint(low, high))
                   for _ in range(count)]
        rows = [list(item) for item in inputs]
        expected = [list(kernels.twiddle((re, im), cos_table[m], sin_table[m]))
                    for m, re, im in inputs]
        cases[name] = (rows, expected)

    name, width = ROUND_PORT
    low, high = full_scale(width)
    inputs = [(s, v) for s in range(4) for v in (low, high, 0, -1, 1)]
    for s in range(4):
        # values next to both saturation limits
        for limit in (32767, -32768):
            centre = limit << s
            inputs += [(s, v) for v in range(centre - 4 * (1 << s), centre + 4 * (1 << s) + 1)
                       if low <= v <= high]
    inputs += [(rng.randrange(4), rng.randint(low, high)) for _ in range(count)]
    inputs += [(rng.randrange(4), rng.randint(-(1 << 19), (1 << 19) - 1)) for _ in range(count)]
    rows = [list(item) for item in inputs]
    expected = []
    for s, v in inputs:
        if s == 0:
            y = min(max(v, kernels.SAMPLE_MIN), kernels.SAMPLE_MAX)
            over = y != v
        else:
            y, over = kernels.round_sat(v, s)
        expected.append([y, int(over)])
    cases[name] = (rows, expected)
    return cases


def build_simulation(rtl, work):
    sources = [str(rtl / f) for f in RTL_FILES] + [str(pathlib.Path(__file__).parent / f) for f in TB_FILES]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "--top-module", "kernels_tb", "--Mdir", str(work / "obj")] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("build failed")
    return work / "obj" / "Vkernels_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=5000, help="random vectors per port")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "kernels" / "test")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.work.mkdir(parents=True, exist_ok=True)
    cases = build_cases(args.count, rng)
    for name, (rows, _) in cases.items():
        (args.work / (name + ".out")).unlink(missing_ok=True)
        write_vectors(args.work / (name + ".in"), rows)

    binary = build_simulation(args.rtl.resolve(), args.work)
    result = subprocess.run([str(binary), "+vectors=" + str(args.work)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("simulation failed")

    failed = False
    for name, (rows, expected) in cases.items():
        path = args.work / (name + ".out")
        if not path.exists():
            print("FAIL %s: no responses" % name)
            failed = True
            continue
        got = [[int(v) for v in line.split()] for line in path.read_text().splitlines()]
        if len(got) != len(expected):
            print("FAIL %s: %d responses for %d vectors" % (name, len(got), len(expected)))
            failed = True
            continue
        bad = [i for i in range(len(expected)) if got[i] != expected[i]]
        if bad:
            first = bad[0]
            print("FAIL %s: %d of %d vectors differ, first %d: in %s got %s expected %s"
                  % (name, len(bad), len(expected), first, rows[first], got[first], expected[first]))
            failed = True
        else:
            print("pass %s: %d vectors" % (name, len(expected)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
