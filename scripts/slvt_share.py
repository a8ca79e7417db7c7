#!/usr/bin/env python3
"""Share of super-low threshold (SLVT) cells among the standard cells of a netlist or DEF.

Usage: slvt_share.py NETLIST.v|LAYOUT.def [--design design.json]
Exits 1 over the limit and on anything that cannot be read.
"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the specification's target, section Targets of the requirements
LIMIT_PCT = 32.0

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
# cells without logic: taps, fillers and decaps
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Unreadable(Exception):
    pass


def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    masters = []
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, the section holds {len(masters)}")
    return masters


def netlist_masters(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)
    return [master for master in masters if master != "module"]


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells")
    parser.add_argument("layout", help="flat netlist (.v) or DEF")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design file, whose macros are left out")
    arguments = parser.parse_args()

    try:
        macros = set(json.loads(Path(arguments.design).read_text()).get("macros") or [])
        if arguments.layout.endswith(".def"):
            masters = def_masters(arguments.layout)
        else:
            masters = netlist_masters(arguments.layout)
    except (OSError, Unreadable, ValueError) as error:
        print(f"slvt_share: cannot read: {error}")
        return 1

    flavours, physical, blocks, unknown = Counter(), Counter(), Counter(), Counter()
    for master in masters:
        cell = STANDARD_CELL.match(master)
        if cell and cell.group(1).startswith(PHYSICAL):
            physical[cell.group(1).rstrip("x0123456789p")] += 1
        elif cell:
            flavours[cell.group(2)] += 1
        elif master in macros:
            blocks[master] += 1
        else:
            unknown[master] += 1
    if unknown:
        print(f"slvt_share: cannot read: cells of no known kind, such as {', '.join(sorted(unknown)[:5])}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: cannot read: no standard cells in {arguments.layout}")
        return 1

    share = 100.0 * flavours["SL"] / total
    excluded = ", ".join(f"{count} {name}" for name, count in sorted(physical.items())) or "none"
    print(f"standard_cells {total} (SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']})")
    print(f"excluded_cells {sum(physical.values())} (taps, fillers and decaps: {excluded}; "
          f"macros: {sum(blocks.values())})")
    print(f"slvt_share_pct {share:.2f} (at most {LIMIT_PCT:g})")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT cells are {share:.2f}% of the standard cells, over {LIMIT_PCT:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
