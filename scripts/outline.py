#!/usr/bin/env python3
"""Outline of the placed block: a 3:2 rectangle, sized from the flow's starting utilization.

Usage: outline.py LAYOUT.def [--netlist SYNTHESIZED.v] [--config flow/config.mk] [--aspect W_OVER_H]
The cells at the floorplan are those of the synthesized netlist, before the scan swap, buffering and taps.
The core must have the rows and sites that flow/floorplan.tcl picks for these cells at the settings' utilization
and margin and at the aspect target: the specification's 3:2 unless --aspect names a layout's own. The settings'
FLOOR_ASPECT is not read, so that settings changed to another aspect by mistake still fail.
Exits 1 on a miss and on anything that cannot be read.
"""

import argparse
import math
import os
import re
import sys
from fractions import Fraction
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


def tcl_round(value):
    # halves away from zero, as Tcl rounds
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def rule_sizes(area, utilization, aspect, margin, site_width, row_height):
    """the three sizes of flow/floorplan.tcl as (rows, sites, utilization), and the index of its pick"""
    core_target = area / utilization
    linear = 2.0 * margin * (aspect + 1.0)
    constant = 4.0 * margin * margin - core_target
    die_height = (linear + math.sqrt(linear * linear - 4.0 * aspect * constant)) / (2.0 * aspect)
    rough = tcl_round((die_height - 2.0 * margin) / row_height / ROW_GROUP)
    sizes, picked = [], None
    for groups in (rough - 1, rough, rough + 1):
        rows = ROW_GROUP * groups
        core_height = rows * row_height
        sites = tcl_round((aspect * (core_height + 2.0 * margin) - 2.0 * margin) / site_width)
        if rows <= 0 or sites <= 0:
            continue
        sizes.append((rows, sites, area / (sites * site_width * core_height)))
        # the first of equal errors stays, as in the script
        if picked is None or abs(sizes[-1][2] - utilization) < abs(sizes[picked][2] - utilization):
            picked = len(sizes) - 1
    return sizes, picked


def aspect_label(aspect):
    ratio = Fraction(aspect).limit_denominator(16)
    return f"{ratio.numerator}:{ratio.denominator}" if float(ratio) == aspect else f"{aspect:g}:1"


def main():
    parser = argparse.ArgumentParser(description="outline and starting utilization")
    parser.add_argument("layout", help="placed DEF")
    parser.add_argument("--netlist", default=str(RESULTS / "1_2_yosys.v"), help="synthesized netlist")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--aspect", default=str(ASPECT), metavar="W_OVER_H",
                        help=f"aspect target, width over height (default {ASPECT:g}, the specification's)")
    arguments = parser.parse_args()

    try:
        aspect = float(arguments.aspect)
        if not 0 < aspect < math.inf:
            raise Unreadable(f"--aspect {arguments.aspect} is not a positive width over height")
        utilization = read_setting(arguments.config, "FLOOR_UTILIZATION")
        margin = read_setting(arguments.config, "FLOOR_MARGIN")
        if not 0 < utilization <= 1 or not 0 <= margin < math.inf:
            raise Unreadable(f"{arguments.config}: FLOOR_UTILIZATION {utilization:g} or FLOOR_MARGIN {margin:g}")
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
    core_rows, core_sites = round(core_height / row_height), round(core_width / site_width)
    target = aspect_label(aspect)
    # one site of rounding in the width and one row in the height
    slack = site_width + aspect * row_height
    print(f"aspect target {target}")
    print(f"die_um {die_width:.3f} x {die_height:.3f} (aspect {die_width / die_height:.4f})")
    print(f"core_um {core_width:.3f} x {core_height:.3f} (aspect {core_width / core_height:.4f}, "
          f"{core_rows} rows of {core_sites} sites)")
    if abs(die_width - aspect * die_height) > slack:
        faults.append(f"the die is {die_width:.3f} x {die_height:.3f} um, off {target} by "
                      f"{abs(die_width - aspect * die_height):.3f} um, more than {slack:.3f}")
    if not (die_llx <= core_llx and die_lly <= core_lly and core_urx <= die_urx and core_ury <= die_ury):
        faults.append("the rows reach outside the die")

    area = cell_area + macro_area
    starting = area / (core_width * core_height)
    sizes, picked = rule_sizes(area, utilization, aspect, margin, site_width, row_height)
    if not sizes:
        print(f"outline: cannot read: no size of rows and sites for {target} from {area:.1f} um2")
        return 1
    print(f"floorplan_area_um2 cells {cell_area:.1f}, macros {macro_area:.1f}, core {core_width * core_height:.1f}")
    print(f"starting_utilization_pct {100 * starting:.2f} (set from {100 * utilization:g}, "
          f"margin {margin:g} um)")
    for number, (rows, row_sites, share) in enumerate(sizes):
        print(f"rule {rows} rows of {row_sites} sites: {100 * share:.2f}%{' picked' if number == picked else ''}")
    rows, row_sites, share = sizes[picked]
    if (core_rows, core_sites) != (rows, row_sites):
        faults.append(f"the core is {core_rows} rows of {core_sites} sites at {100 * starting:.2f}%, the rule "
                      f"picks {rows} rows of {row_sites} sites at {100 * share:.2f}% for {target} from "
                      f"{100 * utilization:g}%")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
