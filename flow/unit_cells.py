#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit, the instance path that each cell name begins with."""

import collections
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def cell_areas():
    areas = {}
    lefs = list(PLATFORM.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    for lef in lefs + sorted(PLATFORM.glob("fakeram_*.lef")) + sorted(PLATFORM.glob("fakeram7_*.lef")):
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    netlist = Path(sys.argv[1]).read_text()
    areas = cell_areas()
    counts = {1: collections.Counter(), 2: collections.Counter()}
    area = {1: collections.Counter(), 2: collections.Counter()}
    macros = {1: collections.Counter(), 2: collections.Counter()}
    flavours = collections.Counter()
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist, flags=re.M):
        if master not in areas:
            continue
        path = name.lstrip("\\").split(".")[:-1]
        for depth in (1, 2):
            unit = ".".join(path[:depth]) if path else "(top level)"
            if len(path) < depth:
                unit += " (own cells)" if path else ""
            if master.startswith("fakeram"):
                macros[depth][unit] += 1
                continue
            counts[depth][unit] += 1
            area[depth][unit] += areas[master]
        if not master.startswith("fakeram"):
            flavours[master.rsplit("_", 1)[1]] += 1
    if not counts[1]:
        sys.exit("unit_cells: no library cells found")

    total = sum(counts[1].values())
    for depth, title in ((1, "unit"), (2, "unit and sub-unit")):
        print(f"{title:<40}{'cells':>9}{'area um2':>12}{'share':>8}{'SRAMs':>7}")
        for unit, count in sorted(counts[depth].items(), key=lambda item: (-item[1], item[0])):
            print(f"{unit:<40}{count:>9}{area[depth][unit]:>12.1f}{100.0 * count / total:>7.1f}%{macros[depth][unit]:>7}")
        print(f"{'total':<40}{total:>9}{sum(area[depth].values()):>12.1f}{100.0:>7.1f}%{sum(macros[depth].values()):>7}")
        print()
    shares = ", ".join(f"{vt}VT {100.0 * flavours[vt] / total:.1f}%" for vt in ("L", "R", "SL"))
    print(f"threshold flavours: {shares}")


if __name__ == "__main__":
    main()
