import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model"))

import reference

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "cases")


def read_hex(path, width):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(re, im):
    return ((im & 0xffff) << 16) | (re & 0xffff)


def carriers(name, out_dir):
    beats = read_hex(os.path.join(CASE_DIR, name + ".smp"), 48)
    samples = []
    for beat in beats:
        samples.append((signed(beat & 0xfff, 12), signed((beat >> 12) & 0xfff, 12)))
        samples.append((signed((beat >> 24) & 0xfff, 12), signed((beat >> 36) & 0xfff, 12)))
    values, pass_overflow = reference.transform(samples)
    path = os.path.join(out_dir, name + ".full")
    with open(path, "w") as handle:
        handle.write("// tests/units/make_vectors.py: every carrier of case %s, then the overflow flag\n" % name)
        for re, im in values:
            handle.write("%08x\n" % pack(re, im))
        handle.write("%08x\n" % int(any(pass_overflow)))


def si_vectors(out_dir, count, seed):
    rng = random.Random(seed)
    path = os.path.join(out_dir, "si.vec")
    with open(path, "w") as handle:
        handle.write("// tests/units/make_vectors.py: per case 36 channel values, 36 SI carriers, expected result\n")
        for case in range(count):
            if case == 0:
                channel = [(-32768, -32768)] * 36
                carrier = [(-32768, -32768)] * 36
            elif case == 1:
                channel = [(0, 0)] * 36
                carrier = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(36)]
            elif case == 2:
                channel = [(32767, -32768)] * 36
                carrier = [(32767 if i % 3 else -32768, -32768 if i % 2 else 32767) for i in range(36)]
            else:
                scale = rng.choice((256, 4096, 32767))
                channel = [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(36)]
                carrier = [(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(36)]
            word, margin, _, _ = reference.si_decode(carrier, channel)
            for re, im in channel:
                handle.write("%08x\n" % pack(re, im))
            for re, im in carrier:
                handle.write("%08x\n" % pack(re, im))
            handle.write("%08x\n" % ((word << 16) | margin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--si-cases", type=int, default=40)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    names = [line.strip() for line in open(os.path.join(CASE_DIR, "index.txt")) if line.strip() and not line.startswith("//")]
    for name in names:
        carriers(name, args.out_dir)
    si_vectors(args.out_dir, args.si_cases, args.seed)


if __name__ == "__main__":
    main()
