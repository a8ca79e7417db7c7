#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import reference
import schedule

CORE_SOURCES = [
    "lane_pkg.sv",
    "dft3_kernel.sv",
    "dft4_kernel.sv",
    "dft5_kernel.sv",
    "dft7_kernel.sv",
    "dft9_kernel.sv",
    "twiddle_mult.sv",
    "round_shift_sat.sv",
    "rounded_product.sv",
    "clock_gate.sv",
    "row_engine.sv",
    "column_engine.sv",
    "sram_256x64.sv",
    "body_memory.sv",
    "pass_sequencer.sv",
    "operand_file.sv",
    "lane_array.sv",
    "body_core.sv",
]


def read_lines(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("//")]


def write_expected(name, build):
    samples = schedule.read_case(name)
    carriers, flags = reference.transform(samples)
    data = [carriers[k] for k in reference.DATA_CARRIERS]
    given = read_lines(os.path.join(ROOT, "tests", "cases", name + ".car"))
    for beat, line in enumerate(given):
        word = int(line, 16)
        for half in range(2):
            re_value = (word >> (32 * half)) & 0xFFFF
            im_value = (word >> (32 * half + 16)) & 0xFFFF
            value = tuple(v - ((v >> 15) << 16) for v in (re_value, im_value))
            if value != data[2 * beat + half]:
                raise SystemExit("%s.car beat %d does not match the reference" % (name, beat))
    path = os.path.join(build, name + ".expect")
    with open(path, "w") as out:
        out.write("// tests/core/run_core.py: carriers 0 to 3779 of case %s, then the overflow flag\n" % name)
        for re_value, im_value in carriers:
            out.write("%04x%04x\n" % (im_value & 0xFFFF, re_value & 0xFFFF))
        out.write("%08x\n" % int(any(flags)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, default all of tests/cases/index.txt")
    parser.add_argument("--build")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL under test")
    parser.add_argument("--lanes", type=int, default=4, choices=[2, 4], help="LANES of body_core")
    args = parser.parse_args()
    if args.build is None:
        args.build = os.path.join(ROOT, "build", "core", "sim" if args.lanes == 4 else "sim_L%d" % args.lanes)
    args.build = os.path.abspath(args.build)
    args.rtl = os.path.abspath(args.rtl)

    cases = args.cases or read_lines(os.path.join(ROOT, "tests", "cases", "index.txt"))
    os.makedirs(args.build, exist_ok=True)
    with open(os.path.join(args.build, "cases.lst"), "w") as out:
        for name in cases:
            write_expected(name, args.build)
            out.write("%s %s\n" % (os.path.join(ROOT, "tests", "cases", name), os.path.join(args.build, name)))

    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell",
                         "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    sources = [os.path.join(args.rtl, name) for name in CORE_SOURCES]
    sources += [os.path.join(ROOT, "tb", "fakeram_256x64.sv"), os.path.join(ROOT, "tests", "core", "core_tb.sv"), cells]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", os.path.join(args.build, "obj"),
               "--top", "core_tb", "-GLANES=%d" % args.lanes, "-o", "core_tb"] + sources
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("FAIL build time-out")
        return 1
    with open(os.path.join(args.build, "build.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("FAIL build")
        return 1
    try:
        run = subprocess.run([os.path.join(args.build, "obj", "core_tb"), "+cases=" + os.path.join(args.build, "cases.lst")],
                             capture_output=True, text=True, cwd=args.build, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL simulation time-out")
        return 1
    print(run.stdout + run.stderr)
    passed = run.returncode == 0 and any(line.startswith("PASS") for line in run.stdout.splitlines())
    passed = passed and "%Error" not in run.stdout + run.stderr
    print("core test: %s" % ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
