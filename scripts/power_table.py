"""Power of a signed-off layout by unit, by cell class and by clock, from the sign-off run's own tables.

Usage: power_table.py RUN_DIR NETLIST [--label NAME] [--against RUN_DIR NETLIST]

RUN_DIR is a sign-off run's folder (report.json, power/instances.tsv, activity/activity.tcl), NETLIST the
layout's final Verilog netlist.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|INV|HB\d)")
FLOPS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPAIR = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|input|output)\d+$")
MACRO = "fakeram"

UNITS = [
    ("loader", "sample loader"),
    ("memory", "bank crossbar and queues"),
    ("hub", "SRAM read registers"),
    ("sequencer", "pass sequencer"),
    ("operands", "operand file"),
    ("row", "row engine"),
    ("column", "column engine"),
    ("lanes", "lane registers, rounding, transpose"),
    ("core", "core glue"),
    ("unloader", "carrier unloader"),
    ("si", "SI unit"),
    ("control", "APB registers, crossings, resets"),
    ("counters", "status counters"),
    ("thru", "through pipeline"),
    ("spares", "spare cells"),
    ("sram", "SRAMs and their clock buffers"),
]
HIERARCHY = {
    "loader": "loader", "unloader": "unloader", "si": "si", "thru": "thru", "registers": "control",
    "control_crossing": "control", "status_crossing": "control", "apb_reset": "control",
    "core_reset": "control", "counts_gate": "counters",
}
CLASSES = ["clock buffers", "clock gates", "flip-flops", "hold buffers", "repair buffers", "spare cells",
           "logic", "SRAM macros"]


def fail(message):
    print(f"power_table: {message}")
    sys.exit(1)


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    body = text[text.find(");") + 2:]
    cells, drivers, loads = {}, {}, defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.replace("\\", "").strip()
            if not net:
                continue
            bits = [(pin, net)]
            if net.startswith("{"):
                items = [item.strip() for item in net.strip("{}").split(",")]
                bits = [(f"{pin}[{len(items) - 1 - index}]", item) for index, item in enumerate(items)]
            for bit, wire in bits:
                connections[bit] = wire
                if pin in OUTPUTS or (master.startswith(MACRO) and pin.startswith("rd_out")):
                    drivers[wire] = (name, bit)
                else:
                    loads[wire].append((name, bit))
        cells[name] = (master, connections)
    if len(cells) < 1000:
        fail(f"netlist {path} gives only {len(cells)} cells")
    return cells, drivers, loads


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no per-instance power table {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} does not start with its header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"cannot read line of {path}: {line!r}")
        rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    return rows


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no activity file {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if "clk_core" not in activity:
        fail(f"{path} gives no activity for clk_core")
    return activity


def hierarchy_unit(name, master):
    if master.startswith(MACRO):
        return "sram"
    path = name.split(".")
    if len(path) == 1:
        if name.startswith("spare_"):
            return "spares"
        if name.startswith("scan_gate_"):
            return "control"
        if re.match(r"^_\d+_$", name) or "$" in name or "[" in name:
            return "counters"
        return None
    if path[0] == "core":
        if len(path) == 2:
            return "core"
        if path[1] == "lanes" and path[2].startswith("g_row_engine"):
            return "row"
        if path[1] == "lanes" and path[2].startswith("g_column_engine"):
            return "column"
        return {"memory": "memory", "sequencer": "sequencer", "operands": "operands",
                "lanes": "lanes"}.get(path[1], "core")
    if path[0] in HIERARCHY:
        return HIERARCHY[path[0]]
    fail(f"instance {name} belongs to no known unit")


def cell_class(name, master, clock_nets, connections):
    if master.startswith(MACRO):
        return "SRAM macros"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("ICG"):
        return "clock gates"
    if FLOPS.match(master):
        return "flip-flops"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    output = next((net for pin, net in connections.items() if pin in OUTPUTS), None)
    if output in clock_nets:
        return "clock buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


def clock_network(cells, drivers, loads):
    # nets from the clock ports through buffers and gates to the sinks
    nets, sinks, roots = set(), {}, {}
    frontier = [(port, port, port) for port in ("clk_core", "clk_apb")]
    while frontier:
        net, source, root = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if master.startswith("ICG") and pin == "CLK":
                roots[name] = root
                frontier.append((connections.get("GCLK"), name, root))
            elif BUFFERS.match(master) and pin == "A" and not name.startswith("spare_"):
                output = connections.get("Y")
                if output:
                    frontier.append((output, source, root))
            else:
                sinks[(name, pin)] = source
    nets.discard(None)
    return nets, sinks, roots


def load_unit(name, cells, loads, units, depth=0):
    # the unit of a buffer is that of the first cell with a unit that it drives
    if name in units and units[name]:
        return units[name]
    if depth > 40:
        return None
    master, connections = cells[name]
    for pin, net in connections.items():
        if pin not in OUTPUTS:
            continue
        for load, _ in loads.get(net, []):
            found = load_unit(load, cells, loads, units, depth + 1)
            if found:
                return found
    return None


def analyse(run, netlist_path):
    report_path = run / "report.json"
    if not report_path.is_file():
        fail(f"no report {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{report_path} gives no {key}")
    rows = read_instances(run)
    activity = read_activity(run)
    cells, drivers, loads = read_netlist(netlist_path)
    clock_nets, sinks, roots = clock_network(cells, drivers, loads)

    units = {name: hierarchy_unit(name, master) for name, (master, _) in cells.items()}
    # the registers that take the SRAMs' read data, straight or behind a derivative's 2:1 read select, through
    # the repair's buffers and inverters
    hub = set()
    for net, (name, pin) in drivers.items():
        if not cells[name][0].startswith(MACRO):
            continue
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, selects = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, load_pin in loads.get(current, []):
                master = cells[load][0]
                if FLOPS.match(master):
                    if load_pin == "D":
                        hub.add(load)
                    continue
                if master.startswith(MACRO) or (not BUFFERS.match(master) and selects):
                    continue
                output = next((n for p, n in cells[load][1].items() if p in OUTPUTS), None)
                if output is not None:
                    frontier.append((output, selects + (0 if BUFFERS.match(master) else 1)))
    for name in hub:
        units[name] = "hub"
    # a clock buffer or gate belongs to the unit of most of the registers below it
    below = defaultdict(Counter)
    for (sink, pin), source in sinks.items():
        sink_unit = units.get(sink)
        net = cells[sink][1].get(pin)
        seen = set()
        while sink_unit and net in drivers and net not in seen:
            seen.add(net)
            driver = drivers[net][0]
            below[driver][sink_unit] += 1
            master, connections = cells[driver]
            net = connections.get("CLK") if master.startswith("ICG") else connections.get("A")
    for name, counter in below.items():
        if units[name] is None or cells[name][0].startswith("ICG") or name.startswith("clkbuf"):
            if not hierarchy_unit(name, cells[name][0]) or cells[name][0].startswith("BUF"):
                units[name] = counter.most_common(1)[0][0]
    for name, (master, connections) in cells.items():
        if units[name] is None:
            units[name] = load_unit(name, cells, loads, units) or "core"

    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(Counter)
    missing = [name for name in cells if name not in rows and not re.match(r"^(FILLER|TAP|PHY)", name)]
    if missing:
        fail(f"{len(missing)} netlist cells have no power row, first {missing[0]}")
    for name, (master, connections) in cells.items():
        if name not in rows:
            continue
        _, internal, switching, leakage, total = rows[name]
        if total == 0.0 and re.match(r"^(FILLER|DECAP|TAP)", master):
            continue
        kind = cell_class(name, master, clock_nets, connections)
        unit = units[name]
        for key, value in (("internal", internal), ("switching", switching), ("leakage", leakage),
                           ("total", total)):
            table[(unit, kind)][key] += value
        counts[unit][kind] += 1

    clock_rate = activity["clk_core"]
    gates = []
    for name, (master, connections) in cells.items():
        if master.startswith("ICG"):
            rate = activity.get(f"{name}.GCLK")
            if rate is None:
                fail(f"no activity for {name}.GCLK")
            root = roots.get(name)
            if root is None:
                fail(f"clock gate {name} is on no clock port's tree")
            flops = sum(1 for (sink, pin), gate in sinks.items() if gate == name and FLOPS.match(cells[sink][0]))
            gates.append((name, flops, rate / activity[root], root, units[name]))
    free = Counter()
    free_power = Counter()
    for (sink, pin), source in sinks.items():
        if FLOPS.match(cells[sink][0]) and source in ("clk_core", "clk_apb"):
            free[(units[sink], source)] += 1
            free_power[(units[sink], source)] += rows[sink][4]

    # repair buffers by the driver at the root of the buffer tree that they belong to
    served, served_power = Counter(), Counter()
    for name, (master, connections) in cells.items():
        if not REPAIR.match(name) or name not in rows:
            continue
        root, steps = name, 0
        while (REPAIR.match(root) or re.match(r"^hold\d+$", root)) and steps < 64:
            net = cells[root][1].get("A")
            if net not in drivers:
                root = f"port {net}"
                break
            root, steps = drivers[net][0], steps + 1
        group = re.sub(r"_\d+_", "_N_", re.sub(r"\[\d+\]", "[]", root))
        served[group] += 1
        served_power[group] += rows[name][4]

    nets = []
    for name, (master, connections) in cells.items():
        if name in rows:
            output = next((net for pin, net in connections.items() if pin in OUTPUTS), None)
            nets.append((rows[name][2], output or "-", name, master))
    return {"figures": figures, "table": table, "counts": counts, "gates": gates, "free": free,
            "free_power": free_power, "hub": hub, "rows": rows, "cells": cells, "nets": nets,
            "clock_rate": clock_rate, "served": served, "served_power": served_power}


def by_unit(result):
    totals = defaultdict(float)
    for (unit, kind), values in result["table"].items():
        totals[unit] += values["total"]
    return totals


def by_class(result):
    totals = defaultdict(lambda: defaultdict(float))
    for (unit, kind), values in result["table"].items():
        for key, value in values.items():
            totals[kind][key] += value
    return totals


def print_tables(result, label, against):
    figures = result["figures"]
    standard = figures["power_mw"] - figures["macro_power_mw"]
    print(f"{label}: sign-off power by group, mW at TT on the workload")
    print(f"  {'group':<28}{'mW':>9}" + (f"{'before':>9}" if against else ""))
    keys = [("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
            ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
            ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
    for text, key in keys:
        before = f"{against['figures'].get(key, 0.0):9.3f}" if against else ""
        print(f"  {text:<28}{figures.get(key, 0.0):9.3f}{before}")
    before = ""
    if against:
        before = f"{against['figures']['power_mw'] - against['figures']['macro_power_mw']:9.3f}"
    print(f"  {'standard cells (total-macro)':<28}{standard:9.3f}{before}")

    print()
    print(f"{label}: per-instance power by unit and cell class, mW")
    header = f"  {'unit':<38}" + "".join(f"{kind.split()[0][:8]:>9}" for kind in CLASSES) + f"{'total':>9}{'cells':>8}"
    print(header + (f"{'before':>9}" if against else ""))
    old = by_unit(against) if against else {}
    grand = defaultdict(float)
    for unit, text in UNITS:
        values = [result["table"].get((unit, kind), {}).get("total", 0.0) for kind in CLASSES]
        total = sum(values)
        for kind, value in zip(CLASSES, values):
            grand[kind] += value
        cells = sum(result["counts"][unit].values())
        before = f"{old.get(unit, 0.0):9.3f}" if against else ""
        print(f"  {text:<38}" + "".join(f"{value:9.3f}" for value in values) + f"{total:9.3f}{cells:8d}" + before)
    print(f"  {'all':<38}" + "".join(f"{grand[kind]:9.3f}" for kind in CLASSES)
          + f"{sum(grand.values()):9.3f}{sum(sum(c.values()) for c in result['counts'].values()):8d}")

    print()
    print(f"{label}: by cell class, mW (internal, switching, leakage)")
    classes = by_class(result)
    old_classes = by_class(against) if against else {}
    cell_counts = Counter()
    for unit, counter in result["counts"].items():
        cell_counts.update(counter)
    for kind in CLASSES:
        values = classes.get(kind, {})
        before = f"{old_classes.get(kind, {}).get('total', 0.0):9.3f}" if against else ""
        print(f"  {kind:<16}{cell_counts[kind]:8d}{values.get('internal', 0.0):9.3f}{values.get('switching', 0.0):9.3f}"
              f"{values.get('leakage', 0.0):9.3f}{values.get('total', 0.0):9.3f}{before}")

    print()
    hub_power = sum(result["rows"][name][4] for name in result["hub"])
    print(f"{label}: {len(result['hub'])} registers take SRAM read data, {hub_power:.3f} mW")

    print()
    print(f"{label}: clock gates of the RTL, share of their clock's edges passed, flip-flops right behind each")
    inferred = [gate for gate in result["gates"] if "clockgate$" in gate[0]]
    for name, flops, share, root, unit in sorted(result["gates"], key=lambda gate: -gate[1]):
        if "clockgate$" not in name:
            print(f"  {name:<60}{root:>9}{flops:7d}{100 * share:8.2f}%")
    if inferred:
        print(f"  gates that synthesis inferred by unit: gates, flip-flops, share of edges weighted by flip-flops")
        groups = defaultdict(list)
        for gate in inferred:
            groups[gate[4]].append(gate)
        for unit, members in sorted(groups.items(), key=lambda item: -sum(g[1] for g in item[1])):
            flops = sum(gate[1] for gate in members)
            share = sum(gate[1] * gate[2] for gate in members) / flops if flops else 0.0
            print(f"    {unit:<12}{len(members):6d}{flops:7d}{100 * share:8.2f}%")
    print(f"  flip-flops on free-running clocks by unit")
    for (unit, source), count in sorted(result["free"].items(), key=lambda item: -item[1]):
        print(f"    {unit:<12}{source:<10}{count:7d}{result['free_power'][(unit, source)]:9.3f} mW")

    print()
    print(f"{label}: repair buffers by the driver that they serve (N and [] stand for any number), mW")
    for group, power in result["served_power"].most_common(15):
        print(f"  {power:8.3f}{result['served'][group]:7d}  {group}")

    print()
    print(f"{label}: largest instances, mW")
    ranked = sorted(((values[4], name, values[0]) for name, values in result["rows"].items()), reverse=True)
    for total, name, master in ranked[:15]:
        print(f"  {total:8.4f}  {name} ({master})")
    print(f"{label}: largest nets by switching power of their driver, mW")
    for switching, net, name, master in sorted(result["nets"], reverse=True)[:15]:
        print(f"  {switching:8.4f}  {net} (driven by {name}, {master})")


def main():
    parser = argparse.ArgumentParser(description="power by unit and cell class from a sign-off run")
    parser.add_argument("run", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--label", default="run")
    parser.add_argument("--against", nargs=2, type=Path, metavar=("RUN", "NETLIST"))
    arguments = parser.parse_args()
    result = analyse(arguments.run, arguments.netlist)
    against = analyse(*arguments.against) if arguments.against else None
    print_tables(result, arguments.label, against)


if __name__ == "__main__":
    main()
