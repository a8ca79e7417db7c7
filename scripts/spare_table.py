#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF by type, by the unit around each cluster and by their reach, as
reStructuredText.

Usage: spare_table.py LAYOUT.def
The unit around a cluster is the unit of most cells within 6 um of it, and a unit's reach the distance from
its farthest cell to the nearest cluster. Exits 2 on a file it cannot read.
"""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_picture import UNITS, unit_of  # noqa: E402

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
NEAR_UM = 6.0


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        text = Path(sys.argv[1]).read_text()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    except (OSError, AttributeError, ValueError) as error:
        print(f"spare_table: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 2

    clusters = defaultdict(list)
    cells = []
    for name, master, x, y in PLACED.findall(components):
        name = name.replace("\\", "")
        spot = (int(x) / scale, int(y) / scale)
        found = re.match(r"(spare_\d+_\d+)_(\w+)$", name)
        if found:
            clusters[found.group(1)].append((found.group(2), master, spot))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            cells.append((unit_of(name, master), spot))
    if not clusters:
        print("spare_table: no spare cells", file=sys.stderr)
        return 2

    # cells in buckets of the search radius, so that each cluster looks at nine buckets
    buckets = defaultdict(list)
    for unit, (x, y) in cells:
        buckets[(int(x // NEAR_UM), int(y // NEAR_UM))].append((unit, x, y))

    types = Counter()
    by_unit = defaultdict(lambda: Counter())
    for cluster, members in clusters.items():
        x0, y0 = min(spot for _, _, spot in members)
        around = Counter()
        for bx in range(int(x0 // NEAR_UM) - 1, int(x0 // NEAR_UM) + 2):
            for by in range(int(y0 // NEAR_UM) - 1, int(y0 // NEAR_UM) + 2):
                for unit, x, y in buckets.get((bx, by), []):
                    if abs(x - x0) <= NEAR_UM and abs(y - y0) <= NEAR_UM and unit not in ("buffers", "spares"):
                        around[unit] += 1
        unit = around.most_common(1)[0][0] if around else "empty"
        apb = any(kind.startswith("delay") for kind, _, _ in members)
        row = by_unit[unit]
        row["clusters"] += 1
        row["cells"] += len(members)
        row["apb" if apb else "core"] += 1
        for kind, master, _ in members:
            types[re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1

    total = sum(types.values())
    print("Spare cells by type")
    print()
    print("=============== =====")
    print("Cell            Count")
    print("=============== =====")
    for master, count in sorted(types.items()):
        print(f"{master:<15} {count:>5}")
    print(f"{'all':<15} {total:>5}")
    print("=============== =====")
    print()
    print("Clusters by the unit around them")
    print()
    print("================================ ======== ===== ================= ================")
    print("Unit                             Clusters Cells Flops on clk_core Flops on clk_apb")
    print("================================ ======== ===== ================= ================")
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["clusters"]):
        label = UNITS[unit][0] if unit in UNITS else "no unit near (SRAM channel)"
        print(f"{label:<32} {row['clusters']:>8} {row['cells']:>5} {2 * row['core']:>17} {2 * row['apb']:>16}")
    print("================================ ======== ===== ================= ================")

    # reach: for each unit, the cell farthest from its nearest cluster, in um along the axes
    places = [min(spot for _, _, spot in members) for members in clusters.values()]
    farthest = defaultdict(float)
    for unit, (x, y) in cells:
        if unit in ("buffers", "spares"):
            continue
        nearest = min(abs(x - px) + abs(y - py) for px, py in places)
        farthest[unit] = max(farthest[unit], nearest)
    print()
    print("Reach of the clusters: the farthest cell of each unit from its nearest cluster, um")
    print()
    print("================================ ================")
    print("Unit                             Farthest cell")
    print("================================ ================")
    for unit in UNITS:
        if unit in farthest:
            print(f"{UNITS[unit][0]:<32} {farthest[unit]:>16.1f}")
    print("================================ ================")
    return 0


if __name__ == "__main__":
    sys.exit(main())
