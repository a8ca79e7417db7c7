#!/usr/bin/env python3
"""Write the faster speed grade's design file from design.json, or check that it is up to date.

Usage: grade_design.py [--check]

design_fast_grade.json equals design.json but for the clk_core period and target.
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "design.json"
TARGET = ROOT / "design_fast_grade.json"
CLOCK = "clk_core"
PERIOD_NS = 0.82672


def grade_design(design):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == CLOCK]
    if len(clocks) != 1:
        raise ValueError(f"design.json names {CLOCK} {len(clocks)} times, not once")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--source", type=Path, default=SOURCE)
    parser.add_argument("--target", type=Path, default=TARGET)
    args = parser.parse_args()
    text = json.dumps(grade_design(json.loads(args.source.read_text())), indent=2) + "\n"
    if args.check:
        if not args.target.exists() or args.target.read_text() != text:
            print(f"{args.target.name} is not design.json at {PERIOD_NS} ns: run scripts/grade_design.py")
            return 1
        print(f"{args.target.name} equals design.json but for {CLOCK} at {PERIOD_NS} ns")
        return 0
    args.target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
