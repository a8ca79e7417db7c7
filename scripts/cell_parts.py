#!/usr/bin/env python3
"""Standard cells of a synthesized flat netlist by instance path, and those of one instance by part.

Usage: cell_parts.py NETLIST.v [--scope core.lanes --parts RULES.txt] [--depth N]

A rules file has a part name, a tab and a pattern on the cell name below the scope on each line, and the
first match wins. Unnamed logic cells take the part of what they feed (shared where that is several
parts); <outputs> and <unloaded> stand for logic that leaves the scope or has no load. Exits 1 on a line
it cannot read, a cell or pseudo name that no rule names, or parts that do not add up.
"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEF_GLOBS = ("asap7sc7p5t_28_*_1x_220121a.lef", "fakeram_*.lef", "fakeram7_*.lef")

ANONYMOUS = re.compile(r"^_\d+_$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"area": 0.0, "block": False, "outputs": set(), "pins": set()}
            elif not name:
                continue
            elif words[:1] == ["CLASS"] and pin is None:
                masters[name]["block"] = words[1] == "BLOCK"
            elif words[:1] == ["SIZE"] and pin is None:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"]:
                pin = words[1]
                masters[name]["pins"].add(pin.split("[")[0])
            elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin.split("[")[0])
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise Unreadable(f"no cell masters in {', '.join(map(str, paths)) or 'no LEF'}")
    return masters


def read_netlist(path, masters):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\b", text, flags=re.M)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    ports = set()
    cells = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) != "wire":
                ports.update(re.sub(r"\[[^]]*\]", "", statement).replace(",", " ").split()[1:])
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot read '{statement[:100]}'")
        master, name, pins = match.groups()
        if master not in masters:
            raise Unreadable(f"{path}: cell {name} of master {master} is in no LEF")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            bits = net[1:-1].split(",") if net.startswith("{") else [net]
            connections[pin] = [" ".join(bit.split()) for bit in bits if bit.strip()]
        unknown = set(connections) - masters[master]["pins"]
        if unknown:
            raise Unreadable(f"{path}: cell {name} has pins {', '.join(sorted(unknown))} unknown to {master}")
        cells.append((master, name.lstrip("\\"), connections))
    if not cells:
        raise Unreadable(f"{path}: no cells")
    return cells, ports


def read_rules(path):
    rules = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = [word.strip() for word in line.split("\t") if word.strip()]
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: want a part and a pattern, separated by a tab")
        try:
            rules.append((words[0], re.compile(words[1])))
        except re.error as error:
            raise Unreadable(f"{path}:{number}: {error}")
    if not rules:
        raise Unreadable(f"{path}: no rules")
    return rules


def part_of(name, rules):
    for part, pattern in rules:
        if pattern.match(name):
            return part
    return None


def attribute(cells, ports, masters, scope, rules):
    prefix = scope + "." if scope else ""
    inside = {index for index, (master, name, _) in enumerate(cells)
              if name.startswith(prefix) and not masters[master]["block"]}
    if not inside:
        raise Unreadable(f"no standard cells under '{scope}'")

    sinks = collections.defaultdict(list)
    for index, (master, _, connections) in enumerate(cells):
        for pin, nets in connections.items():
            if pin not in masters[master]["outputs"]:
                for net in nets:
                    sinks[net].append(index)

    named = {}
    unnamed = set()
    missing = []
    for index in inside:
        master, name, _ = cells[index]
        relative = name[len(prefix):]
        part = part_of(relative, rules)
        if part is not None:
            named[index] = part
        elif ANONYMOUS.match(relative.rsplit(".", 1)[-1]) and not masters[master]["pins"] & {"CLK", "clk"}:
            unnamed.add(index)
        else:
            missing.append(relative)
    if missing:
        raise Unreadable(f"{len(missing)} cells match no rule, such as {', '.join(sorted(missing)[:5])}")

    def pseudo(label):
        part = part_of(label, rules)
        if part is None:
            raise Unreadable(f"logic under '{scope}' reaches {label}, which no rule names")
        return part

    # an unused second output (a full adder's carry, say) is normal; a cell with no load at all is not
    def loads_of(index):
        master, _, connections = cells[index]
        found = []
        for pin, nets in connections.items():
            if pin not in masters[master]["outputs"]:
                continue
            for net in nets:
                if net.split("[")[0].strip() in ports:
                    found.append(pseudo("<outputs>"))
                for load in sinks.get(net, []):
                    if load not in inside:
                        found.append(pseudo("<outputs>"))
                    elif load in named:
                        found.append(named[load])
                    else:
                        found.append(load)
        return found or [pseudo("<unloaded>")]

    # depth first through the unnamed logic, which has no loops; a stack stands in for recursion
    parts = {}
    walking = set()
    for start in unnamed:
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                walking.discard(index)
                found = set()
                for load in loads_of(index):
                    found |= parts[load] if isinstance(load, int) else {load}
                parts[index] = frozenset(found)
                continue
            if index in parts or index in walking:
                continue
            walking.add(index)
            stack.append((index, True))
            for load in loads_of(index):
                if isinstance(load, int) and load not in parts:
                    if load in walking:
                        raise Unreadable(f"loop through unnamed cell {cells[load][1]}")
                    stack.append((load, False))

    result = {}
    for index in inside:
        if index in named:
            result[index] = named[index]
        else:
            found = parts[index]
            result[index] = next(iter(found)) if len(found) == 1 else "shared: " + " + ".join(sorted(found))
    return result


def print_instances(cells, masters, scope, depth):
    prefix = scope + "." if scope else ""
    count = collections.Counter()
    own = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for master, name, _ in cells:
        if not name.startswith(prefix):
            continue
        path = name[len(prefix):].split(".")[:-1]
        own[".".join(path[:depth])] += 0 if masters[master]["block"] else 1
        for level in range(min(len(path), depth) + 1):
            key = ".".join(path[:level])
            if masters[master]["block"]:
                macros[key] += 1
            else:
                count[key] += 1
                area[key] += masters[master]["area"]
    if not count:
        raise Unreadable(f"no standard cells under '{scope}'")

    print(f"standard cells of {scope or 'the netlist'} by instance path, own cells in brackets")
    print(f"{'path':<56}{'cells':>9}{'own':>9}{'area um2':>12}{'macros':>8}")
    for key in sorted(count):
        label = "  " * key.count(".") + key.rsplit(".", 1)[-1] if key else (scope or "(top level)")
        print(f"{label:<56}{count[key]:>9}{'(' + str(own[key]) + ')':>9}{area[key]:>12.1f}{macros[key]:>8}")
    return count[""]


def print_parts(cells, masters, parts, rules):
    cells_by_part = collections.Counter(parts.values())
    area_by_part = collections.Counter()
    for index, part in parts.items():
        area_by_part[part] += masters[cells[index][0]]["area"]
    order = {}
    for part, _ in rules:
        order.setdefault(part, len(order))

    print(f"{'part':<64}{'cells':>9}{'area um2':>12}")
    for part in sorted(cells_by_part, key=lambda part: (order.get(part, len(order)), part)):
        print(f"{part:<64}{cells_by_part[part]:>9}{area_by_part[part]:>12.1f}")
    print(f"{'total':<64}{sum(cells_by_part.values()):>9}{sum(area_by_part.values()):>12.1f}")

    # groups are the part names' text before a slash
    groups = collections.Counter()
    for part in sorted(cells_by_part, key=lambda part: order.get(part, len(order))):
        if part.startswith("shared: "):
            groups["shared between parts"] += cells_by_part[part]
        elif "/" in part:
            groups[part.split("/", 1)[0]] += cells_by_part[part]
    print()
    print(f"{'group':<64}{'cells':>9}")
    for group, count in groups.items():
        print(f"{group:<64}{count:>9}")
    return sum(cells_by_part.values())


def main():
    parser = argparse.ArgumentParser(description="standard cells by instance path and by part")
    parser.add_argument("netlist", help="flat netlist whose cell names carry their instance paths")
    parser.add_argument("--scope", default="", help="instance path to count, such as core.lanes (default: all)")
    parser.add_argument("--parts", help="rules file: part name, tab, pattern on the name below the scope")
    parser.add_argument("--depth", type=int, default=99, help="levels of the instance table (default: all)")
    parser.add_argument("--lef", nargs="+", help="LEF files of the cells and macros (default: the kit's)")
    arguments = parser.parse_args()

    try:
        lefs = arguments.lef or sorted(path for glob in LEF_GLOBS for path in LEF_DIR.glob(glob))
        masters = read_lefs(lefs)
        cells, ports = read_netlist(arguments.netlist, masters)
        total = print_instances(cells, masters, arguments.scope, arguments.depth)
        if arguments.parts:
            rules = read_rules(arguments.parts)
            parts = attribute(cells, ports, masters, arguments.scope, rules)
            print()
            if print_parts(cells, masters, parts, rules) != total:
                raise Unreadable("the parts do not add up to the instance")
    except (OSError, Unreadable) as error:
        sys.exit(f"cell_parts: {error}")


if __name__ == "__main__":
    main()
