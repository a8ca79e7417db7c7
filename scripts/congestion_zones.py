#!/usr/bin/env python3
"""Global-route congestion by zone around the SRAMs, from the router's congestion report and the DEF.

Usage: congestion_zones.py CONGESTION.rpt LAYOUT.def [--reach UM]

Zones: the channel between the two stacks of a pair (the pins' mouth), the band within REACH um of a
stack's other edges, and the rest of the core. Each line gives the congested gcells and their worst and
summed overflow. Every violation of the report must parse.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def sram_boxes(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_128x64": (16.72, 21.6)}
    boxes = []
    for master, x, y in re.findall(r"^\s*- \S+ (fakeram\w*) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text, re.M):
        if master not in sizes:
            raise ValueError(f"no size for {master}")
        width, height = sizes[master]
        boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        raise ValueError("the DEF places no SRAM")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("layout")
    parser.add_argument("--reach", type=float, default=5.0)
    args = parser.parse_args()
    try:
        boxes = sram_boxes(args.layout)
        text = Path(args.report).read_text()
    except (OSError, ValueError, AttributeError) as error:
        print(f"congestion_zones: cannot read: {error}")
        return 1

    # stacks: macros of one x; pairs: the two stacks whose facing edges bound a channel
    middle = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
    columns = defaultdict(list)
    for box in boxes:
        columns[(round(box[0], 3), box[1] > middle)].append(box)
    stacks = [(min(b[0] for b in c), min(b[1] for b in c), max(b[2] for b in c), max(b[3] for b in c))
              for c in columns.values()]
    channels = []
    for left in stacks:
        for right in stacks:
            if left[1] == right[1] and 0 < right[0] - left[2] <= 30.0:
                channels.append((left[2], left[1], right[0], left[3]))

    zones = defaultdict(lambda: [0, 0, 0])
    entries = text.split("violation type:")[1:]
    for number, entry in enumerate(entries, 1):
        match = re.search(r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry, re.S)
        if not match:
            print(f"congestion_zones: violation {number} does not parse")
            return 1
        overflow = int(match.group(1))
        x = (float(match.group(2)) + float(match.group(4))) / 2
        y = (float(match.group(3)) + float(match.group(5))) / 2
        if any(c[0] <= x <= c[2] and c[1] <= y <= c[3] for c in channels):
            zone = "pin channels between the stacks"
        elif any(s[0] - args.reach <= x <= s[2] + args.reach and s[1] - args.reach <= y <= s[3] + args.reach
                 for s in stacks):
            zone = f"within {args.reach:g} um of a stack's other edges"
        else:
            zone = "rest of the core"
        zones[zone][0] += 1
        zones[zone][1] = max(zones[zone][1], overflow)
        zones[zone][2] += overflow
    print(f"{len(stacks)} SRAM stacks, {len(channels)} channels, {len(entries)} congested gcells")
    for zone in ("pin channels between the stacks", f"within {args.reach:g} um of a stack's other edges",
                 "rest of the core"):
        count, worst, total = zones[zone]
        print(f"{zone}: {count} gcells, worst overflow {worst}, sum {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
