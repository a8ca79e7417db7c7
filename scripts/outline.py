#!/usr/bin/env python3
"""Outline of the placed block: a 3:2 rectangle, sized from the flow's starting utilization.

Usage: outline.py LAYOUT.def [--netlist SYNTHESIZED.v] [--config flow/config.mk]
The cells at the floorplan are those of the synthesized netlist, before the scan swap, buffering and taps.
Exits 1 on a miss and on anything that cannot be read.
"""

import argparse
import os
import re
import sys
from pathlib import Path

import check_floorplan

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/body_demod/base"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

# the specification's outline, wide to high
ASPECT = 1.5
# the floorplan adds rows in groups of eight, so that the SRAM pins stay on the M4 tracks
ROW_GROUP = 8


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        kind = name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if line.startswith(("MACRO ", "SITE ")) and len(words) > 1:
                kind, name = words[0], words[1]
            elif name and words[0] == "END" and words[1:] == [name]:
                kind = name = None
            elif name and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                (masters if kind == "MACRO" else sites)[name] = size
    if not masters or not sites:
        raise Unreadable(f"no cell or site sizes in {', '.join(map(str, paths))}")
    return masters, sites


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, flags=re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        raise Unreadable(f"{path}: the die is a polygon of {len(points)} points, not a rectangle")
    rows = []
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+ ;", text, flags=re.M):
        if count_y != "1":
            raise Unreadable(f"{path}: a row of {count_y} rows high")
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    if len(rows) != len(re.findall(r"^ROW ", text, flags=re.M)):
        raise Unreadable(f"{path}: a ROW line that cannot be read")
    return points, rows


def floorplan_masters(path):
    text = Path(path).read_text()
    masters = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)
    return [master for master in masters if master != "module"]


def read_setting(path, name):
    try:
        settings = check_floorplan.read_exports(path, {})
    except check_floorplan.Unreadable as error:
        raise Unreadable(str(error)) from None
    if name not in settings:
        raise Unreadable(f"{path}: no {name}")
    return float(settings[name])


def main():
    parser = argparse.ArgumentParser(description="outline and starting utilization")
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--netlist", default=str(RESULTS / "1_2_yosys.v"), help="synthesized netlist")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    arguments = parser.parse_args()

    try:
        utilization = read_setting(arguments.config, "FLOOR_UTILIZATION")
        lefs = sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += sorted(LEF_DIR.glob("fakeram_*.lef")) + sorted(LEF_DIR.glob("fakeram7_*.lef"))
        masters, sites = read_lef(lefs)
        die, rows = read_def(arguments.layout)
        used = floorplan_masters(arguments.netlist)
    except (OSError, Unreadable, ValueError) as error:
        print(f"outline: cannot read: {error}")
        return 1

    (die_llx, die_lly), (die_urx, die_ury) = die
    site_names = {row[0] for row in rows}
    if len(site_names) != 1 or next(iter(site_names)) not in sites:
        print(f"outline: cannot read: rows of sites {', '.join(sorted(site_names))}, not one site of the LEF")
        return 1
    site_width, row_height = sites[next(iter(site_names))]
    core_llx = min(row[1] for row in rows)
    core_lly = min(row[2] for row in rows)
    core_urx = max(row[1] + row[3] for row in rows)
    core_ury = max(row[2] for row in rows) + row_height

    unknown = sorted({master for master in used if master not in masters})
    if unknown:
        print(f"outline: cannot read: no LEF size for {', '.join(unknown[:5])}")
        return 1
    cells = used
    if not cells:
        print(f"outline: cannot read: no cells in {arguments.netlist}")
        return 1
    macro_area = sum(masters[m][0] * masters[m][1] for m in cells if m.startswith("fakeram"))
    cell_area = sum(masters[m][0] * masters[m][1] for m in cells if not m.startswith("fakeram"))

    faults = []
    die_width, die_height = die_urx - die_llx, die_ury - die_lly
    core_width, core_height = core_urx - core_llx, core_ury - core_lly
    # one site of rounding in the width and one row in the height
    slack = site_width + ASPECT * row_height
    print(f"die_um {die_width:.3f} x {die_height:.3f} (aspect {die_width / die_height:.4f})")
    print(f"core_um {core_width:.3f} x {core_height:.3f} (aspect {core_width / core_height:.4f}, "
          f"{round(core_height / row_height)} rows of {round(core_width / site_width)} sites)")
    if abs(die_width - ASPECT * die_height) > slack:
        faults.append(f"the die is {die_width:.3f} x {die_height:.3f} um, off {ASPECT:g}:1 by "
                      f"{abs(die_width - ASPECT * die_height):.3f} um, more than {slack:.3f}")
    if not (die_llx <= core_llx and die_lly <= core_lly and core_urx <= die_urx and core_ury <= die_ury):
        faults.append("the rows reach outside the die")

    starting = (cell_area + macro_area) / (core_width * core_height)
    # the utilization that one group of rows more or less would give, the width following the aspect
    step_height = ROW_GROUP * row_height
    larger = (cell_area + macro_area) / ((core_width + ASPECT * step_height) * (core_height + step_height))
    smaller = (cell_area + macro_area) / ((core_width - ASPECT * step_height) * (core_height - step_height))
    print(f"floorplan_area_um2 cells {cell_area:.1f}, macros {macro_area:.1f}, core {core_width * core_height:.1f}")
    print(f"starting_utilization_pct {100 * starting:.2f} (set from {100 * utilization:g}, "
          f"one group of {ROW_GROUP} rows spans {100 * larger:.2f} to {100 * smaller:.2f})")
    if not larger <= utilization <= smaller:
        faults.append(f"the core gives {100 * starting:.2f}% at the floorplan, which {100 * utilization:g}% "
                      f"would not round to ({100 * larger:.2f} to {100 * smaller:.2f}%)")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
