#!/usr/bin/env python3
"""Power of each SRAM in the sign-off power run: its own Liberty power plus the configured macro power.

Usage: sram_power.py [REPORT_DIR] [--config signoff/body_demod.toml] [--design design.json]
    [--macro fakeram_256x64] [--count 8] [--band each|least]
REPORT_DIR is the sign-off run's folder, which holds power/instances.tsv.
Exits 1 when an SRAM carries less than 3 mW or more than 5% over it, and on anything that cannot be read.
The SRAM's view charges its clock energy on every edge, so at a faster clk_core than 1,088.64 MHz (the design
file's period) the band's top is raised in proportion to the clock.
With --band least, for SRAMs whose clocks are gated so that their own power follows their accesses, every
SRAM must carry 3 mW and only the least loaded one is held within 5% over it.
A configuration without power.macro_mw adds nothing: the sign-off command takes no macro power of zero or
below, so where the view alone gives more than 3 mW the run charges the view's figure, and the band above
3 mW bounds that excess.
"""

import argparse
import json
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the specification's figure for static IR drop, section Targets of the requirements
SRAM_MW = 3.0
EXCESS = 0.05
BASE_PERIOD_NS = 0.91858

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


def configured_macro_mw(path, macro, seen=()):
    """power.macro_mw of the macro, from the configuration or a file it includes."""
    path = Path(path)
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    settings = tomllib.loads(path.read_text())
    found = settings.get("power", {}).get("macro_mw", {}).get(macro)
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        value = configured_macro_mw(ROOT / name, macro, seen + (path,))
        if value is not None:
            found = value
    return found


def core_period_ns(path):
    clocks = [clock for clock in json.loads(Path(path).read_text()).get("clocks", [])
              if clock.get("port") == "clk_core"]
    if len(clocks) != 1 or not clocks[0].get("period_ns"):
        raise Unreadable(f"{path}: no single clk_core period")
    return float(clocks[0]["period_ns"])


def read_instances(path, macro):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Unreadable(f"{path}: the header is not {' '.join(HEADER)}")
    srams = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Unreadable(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path} line {number}: a power that is not a number") from None
        if fields[1] == macro:
            srams[fields[0]] = watts
    if len(lines) < 2:
        raise Unreadable(f"{path}: no instances")
    return srams


def main():
    parser = argparse.ArgumentParser(description="power of each SRAM in the sign-off power run")
    parser.add_argument("report", nargs="?", default=str(ROOT / "build/signoff/body_demod"))
    parser.add_argument("--config", default=str(ROOT / "signoff/body_demod.toml"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--macro", default="fakeram_256x64", help="the SRAM master")
    parser.add_argument("--count", type=int, default=8, help="instances of the SRAM master")
    parser.add_argument("--band", choices=("each", "least"), default="each",
                        help="hold every SRAM to the band, or every one above 3 mW and the least loaded to the band")
    arguments = parser.parse_args()
    macro = arguments.macro

    table = Path(arguments.report) / "power" / "instances.tsv"
    if not table.exists():
        print(f"sram_power: no power run: {table} does not exist; the sign-off power check writes it")
        return 1
    try:
        macro_mw = configured_macro_mw(arguments.config, macro)
        srams = read_instances(table, macro)
        scale = BASE_PERIOD_NS / core_period_ns(arguments.design)
    except (OSError, Unreadable, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"sram_power: cannot read: {error}")
        return 1
    if macro_mw is None:
        print(f"sram_power: {arguments.config} sets no power.macro_mw for {macro}, so nothing is added")
        macro_mw = 0.0
    if not srams:
        print(f"sram_power: cannot read: {table} has no instance of {macro}")
        return 1

    faults = []
    carried = {}
    print(f"sram_macro_mw {macro_mw:g} (configured for each {macro})")
    for name, (internal, switching, leakage, total) in sorted(srams.items()):
        milliwatts = total * 1e3 + macro_mw
        carried[name] = milliwatts
        print(f"sram_power_mw {name} {milliwatts:.4f} (Liberty {total * 1e3:.4f}: internal {internal * 1e3:.4f}, "
              f"switching {switching * 1e3:.4f}, leakage {leakage * 1e3:.4f})")
        if milliwatts < SRAM_MW:
            faults.append(f"{name} carries {milliwatts:.4f} mW, below {SRAM_MW:g} mW")
        elif arguments.band == "each" and milliwatts > SRAM_MW * (1 + EXCESS) * max(scale, 1.0):
            faults.append(f"{name} carries {milliwatts:.4f} mW, more than {100 * EXCESS:g}% over "
                          f"{SRAM_MW * max(scale, 1.0):.3f} mW")
    if arguments.band == "least":
        least = min(carried, key=carried.get)
        greatest = max(carried, key=carried.get)
        print(f"sram_least_mw {least} {carried[least]:.4f}")
        print(f"sram_greatest_mw {greatest} {carried[greatest]:.4f}")
        print(f"sram_workload_power_mw {sum(watts[3] for watts in srams.values()) * 1e3:.4f}")
        print(f"sram_total_power_mw {sum(carried.values()):.4f} (with {len(srams)} x {macro_mw:g} mW configured)")
        # a least loaded SRAM well over 3 mW means that power.macro_mw adds more than it needs
        if carried[least] > SRAM_MW * (1 + EXCESS):
            faults.append(f"the least loaded {least} carries {carried[least]:.4f} mW, more than {100 * EXCESS:g}% "
                          f"over {SRAM_MW:g} mW")
    print(f"sram_count {len(srams)}")
    if len(srams) != arguments.count:
        faults.append(f"{len(srams)} instances of {macro}, not {arguments.count}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
