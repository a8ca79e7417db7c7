#!/usr/bin/env python3
"""Write the design files of the faster speed grade, of the 128 x 64 derivative and of the square from
design.json, or check that they are up to date.

Usage: grade_design.py [--check]

design_fast_grade.json equals design.json but for the clk_core period and target. design_128x64.json equals
design.json but for the bank wrapper, the SRAM macro and the layout's configuration. design_square.json equals
design.json but for the layout's configuration.
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "design.json"
TARGET = ROOT / "design_fast_grade.json"
DERIVATIVE = ROOT / "design_128x64.json"
CLOCK = "clk_core"
PERIOD_NS = 0.82672
BANK = "rtl/sram_256x64.sv"
DERIVATIVE_BANK = "rtl/derivative_128x64/sram_256x64.sv"
DERIVATIVE_MACRO = "fakeram7_128x64"
DERIVATIVE_CONFIG = "flow/config_128x64.mk"
SQUARE = ROOT / "design_square.json"
SQUARE_CONFIG = "flow/config_square.mk"


def grade_design(design):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"design.json names {CLOCK} {len(clocks)} times, not once")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return design


def derivative_design(design):
    files = design.get("files", [])
    if files.count(BANK) != 1:
        raise ValueError(f"design.json names {BANK} {files.count(BANK)} times, not once")
    design["files"] = [DERIVATIVE_BANK if name == BANK else name for name in files]
    design["macros"] = [DERIVATIVE_MACRO]
    design["flow"]["config"] = DERIVATIVE_CONFIG
    return design


def square_design(design):
    design["flow"]["config"] = SQUARE_CONFIG
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--source", type=Path, default=SOURCE)
    parser.add_argument("--target", type=Path, default=TARGET)
    parser.add_argument("--derivative", type=Path, default=DERIVATIVE)
    parser.add_argument("--square", type=Path, default=SQUARE)
    args = parser.parse_args()
    outputs = [(args.target, grade_design, f"design.json at {PERIOD_NS} ns"),
               (args.derivative, derivative_design, f"design.json with {DERIVATIVE_BANK} and {DERIVATIVE_MACRO}"),
               (args.square, square_design, f"design.json with {SQUARE_CONFIG}")]
    status = 0
    for target, transform, what in outputs:
        text = json.dumps(transform(json.loads(args.source.read_text())), indent=2) + "\n"
        if not args.check:
            target.write_text(text)
        elif not target.exists() or target.read_text() != text:
            print(f"{target.name} is not {what}: run scripts/grade_design.py")
            status = 1
        else:
            print(f"{target.name} equals {what}")
    return status


if __name__ == "__main__":
    sys.exit(main())
