"""Summary of the routed layout's path reports: worst paths, hold padding by class, clock arrival, chains.

Usage: path_summary.py PATH_REPORT_DIR SCAN_CHAINS_TSV [--srams N] [--clock MHZ]

N is the layout's count of SRAM clock pins (8 unless given), MHZ the clk_core of the path report's
functional sessions (1,209.6 unless given).
"""

import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"path_summary: {message}")
    sys.exit(1)


def unit(name):
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    if re.match(r"(hold|rebuffer|remap|input|output|load_slew|split)\d+$", instance):
        return "repair buffer"
    if instance.startswith("clkbuf") or instance.startswith("sram_clock_"):
        return "clock tree"
    parts = re.split(r"\.", instance)
    if parts[0] == "core" and len(parts) > 2:
        return "core." + parts[1]
    if len(parts) > 1:
        return parts[0]
    return "top level"


def read_paths(path):
    if not path.is_file():
        fail(f"cannot read: no file {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot read line of {path.name}: {line!r}")
        slack, start, end, start_clock, end_clock, padding = fields
        rows.append({"slack": float(slack), "start": start, "end": end, "from": start_clock,
                     "to": end_clock, "padding": float(padding)})
    return sorted(rows, key=lambda row: row["slack"])


def read_padded(path):
    if not path.is_file():
        fail(f"cannot read: no file {path}")
    records = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 2 and fields[1] in ("untimed", "unknown"):
            records[fields[0]] = None
            continue
        if len(fields) != 7:
            fail(f"cannot read line of {path.name}: {line!r}")
        pin, slack, start, end, start_clock, end_clock, padding = fields
        records[pin] = {"slack": float(slack), "start": start, "end": end, "from": start_clock,
                        "to": end_clock, "padding": float(padding)}
    return records


def path_table(title, rows):
    lines = [title, f"  {'slack ps':>9}  {'from':<8} {'to':<8} start -> end (units)"]
    for row in rows:
        lines.append(f"  {row['slack']:9.1f}  {row['from']:<8} {row['to']:<8} {row['start']} -> {row['end']}"
                     f" ({unit(row['start'])} -> {unit(row['end'])})")
    return lines


def padding_class(record):
    end = record["end"]
    if "/" not in end:
        return "output ports"
    if re.search(r"\.sram\.(half\[\d+\]\.)?macro/", end):
        return "SRAM pins"
    if end.endswith("/SI"):
        return "scan shift paths"
    if "/" not in record["start"]:
        return f"{record['to']} input ports"
    if record["to"] == "clk_apb":
        return "clk_apb registers"
    return f"{record['to']} register to register"


def main():
    arguments = sys.argv[1:]
    options = {"--srams": "8", "--clock": "1,209.6"}
    while len(arguments) > 2 and arguments[-2] in options:
        options[arguments[-2]] = arguments[-1]
        arguments = arguments[:-2]
    if len(arguments) != 2 or not options["--srams"].isdigit():
        fail("usage: path_summary.py PATH_REPORT_DIR SCAN_CHAINS_TSV [--srams N] [--clock MHZ]")
    sram_count = int(options["--srams"])
    folder = Path(arguments[0])
    sys.argv[2:] = [arguments[1]]
    out = []

    # worst paths
    setup = {key: read_paths(folder / f"{key[0]}_{key[1]}.max.tsv") for key in
             [(mode, corner) for mode in MODES for corner in CORNERS]}
    hold = {key: read_paths(folder / f"{key[0]}_{key[1]}.min.tsv") for key in setup}
    out += path_table(f"worst setup paths, func at SS, {options['--clock']} MHz", setup[("func", "SS")][:10])
    spec_grade = read_paths(folder / "func_1088_SS.max.tsv")
    out += path_table("worst setup paths, func at SS, 1,088.64 MHz", spec_grade[:3])
    out += path_table("worst setup paths, shift at SS", setup[("shift", "SS")][:3])
    out += path_table("worst hold paths, func at FF", hold[("func", "FF")][:5])
    out += path_table("worst hold paths, shift at FF", hold[("shift", "FF")][:5])
    out.append("worst slack by mode and corner (setup, hold)")
    for key in setup:
        out.append(f"  {key[0]:<6} {key[1]}  {setup[key][0]['slack']:8.1f} {hold[key][0]['slack']:8.1f}")
    out.append(f"  func   SS  {spec_grade[0]['slack']:8.1f}        -   at 1,088.64 MHz")

    # the APB reset pin's endpoints in each mode, at SS
    for mode in MODES:
        ends = read_paths(folder / f"{mode}_SS.rst_apb_n.tsv")
        if not ends:
            fail(f"no path from rst_apb_n in {mode} mode")
        out.append(f"rst_apb_n endpoints, {mode} at SS: {len(ends)}, least slack {ends[0]['slack']:.1f}, "
                   f"{sum(record['slack'] < 0 for record in ends)} below 0")
        for record in ends[:5]:
            out.append(f"  {record['slack']:8.1f}  {record['end']}")

    # hold padding: each buffer's loads, through other padding, and the path through each load
    cells_file = folder / "padding_cells.tsv"
    if not cells_file.is_file():
        fail(f"cannot read: no file {cells_file}")
    loads = {}
    masters = {}
    for line in cells_file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"cannot read line of padding_cells.tsv: {line!r}")
        name, master, _driver, pins = fields
        masters[name] = master
        loads[name] = pins.split()
    padded = {key: read_padded(folder / f"{key[0]}_{key[1]}.padded.tsv") for key in setup}

    def final_loads(name, seen):
        found = []
        for pin in loads[name]:
            owner = pin.rsplit("/", 1)[0]
            if owner in loads:
                if owner not in seen:
                    seen.add(owner)
                    found += final_loads(owner, seen)
            else:
                found.append(pin)
        return found

    by_class = Counter()
    by_asker = Counter()
    class_pins = defaultdict(set)
    class_asker = defaultdict(Counter)
    for name in loads:
        classes = set()
        worst = None
        for pin in final_loads(name, {name}):
            timed = [(key, padded[key].get(pin)) for key in padded if padded[key].get(pin)]
            if not timed:
                classes.add("untimed")
                continue
            classes.add(padding_class(timed[0][1]))
            for key, record in timed:
                bare = record["slack"] - record["padding"]
                if worst is None or bare < worst[0]:
                    worst = (bare, key)
        label = " + ".join(sorted(classes)) if classes else "no load"
        by_class[label] += 1
        asker = f"{worst[1][0]} {worst[1][1]}" if worst else "none"
        by_asker[asker] += 1
        class_asker[label][asker] += 1
        for pin in final_loads(name, {name}):
            class_pins[label].add(pin)

    out.append(f"hold padding: {len(loads)} buffers")
    out.append(f"  {'buffers':>8} {'pins':>6}  class; mode and corner whose slack without the padding is least")
    for label, count in by_class.most_common():
        askers = ", ".join(f"{asker} {number}" for asker, number in class_asker[label].most_common())
        out.append(f"  {count:8d} {len(class_pins[label]):6d}  {label}; {askers}")
    out.append("  cells: " + ", ".join(f"{master} {count}" for master, count in Counter(masters.values()).most_common()))

    # clock arrival at each corner, one session a corner
    for corner in CORNERS:
        path = folder / f"clock_func_{corner}.txt"
        if not path.is_file():
            fail(f"cannot read: no file {path}")
        out.append(f"clock arrival at {corner} (func)")
        for line in path.read_text().splitlines():
            if " port registers " in line or " SRAM " in line:
                out.append("  " + line.split(" ", 1)[1])
        sram = [float(match) for match in re.findall(r"SRAM \S+: insertion (-?[0-9.]+)", path.read_text())]
        if len(sram) != sram_count:
            fail(f"{path.name}: {len(sram)} SRAM clock arrivals, not {sram_count}")
        out.append(f"  SRAM clock pins: insertion mean {statistics.mean(sram):.1f}, min {min(sram):.1f}, "
                   f"max {max(sram):.1f}, skew {max(sram) - min(sram):.1f}")

    # scan chains
    chains = Path(sys.argv[2])
    if not chains.is_file():
        fail(f"cannot read: no file {chains}")
    rows = [line.split("\t") for line in chains.read_text().splitlines()[1:] if line]
    if not rows or any(len(row) != 5 for row in rows):
        fail(f"cannot read the chains in {chains}")
    out.append(f"scan chains: {len(rows)}, " + ", ".join(f"{row[0]} ({row[1]}) {row[2]}" for row in rows))

    print("\n".join(out))


if __name__ == "__main__":
    main()
