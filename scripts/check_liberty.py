#!/usr/bin/env python3
"""Compare the block's Liberty views with the flat timing of its routed layout.

Usage: check_liberty.py FLAT_DIR LIBERTY_DIR [CORNER ...] [--waive PIN:CHECK:TRANSITION:MAX_PS ...]

FLAT_DIR holds flat_CORNER.tsv from flow/check_liberty.tcl, LIBERTY_DIR the views body_demod_CORNER.lib.
Exit 0 when every group agrees within the tolerance, 1 on a difference or a missing arc, 2 when a file
can't be read. A waiver lets one arc differ by up to MAX_PS at any corner; it is printed with its
difference, and a waiver that no arc needs is a fault.
"""

import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("SS", "TT", "FF")

# Boundary conditions of the flat run (views.sdc): no input transition, so 0 ps at every input and clock
# port, and 5 fF of set_load on every output.
INPUT_SLEW = 0.0
OUTPUT_LOAD = 5.0

# The view is written by the same timer from the same session, so only the tables' rounding to 0.01 ps and
# the linear load interpolation of the output tables, whose port drivers are not linear in load, stand
# between the two. On the views of the routed layout setup and hold agreed within 0.1 ps, and
# clock-to-output within 1.2 ps at SS once the derates were taken out of the flat run
# (LIBERTY_CHECK_DERATE=off), so 2 ps is allowed.
TOLERANCE_PS = 2.0


class LibertyError(Exception):
    pass


def fail_read(message):
    print(f"check_liberty: cannot read: {message}")
    sys.exit(2)


# liberty reader
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        yield match.group(2) or match.group(3) or match.group(5)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0].strip('"') if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, key, default=None):
        return self.attributes.get(key, default)


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise LibertyError("file ends inside a group")
        position += 1
        return stream[position - 1]

    def body(group):
        while True:
            word = take()
            if word == "}":
                return
            mark = take()
            if mark == ":":
                parts = []
                while (part := take()) != ";":
                    parts.append(part)
                group.attributes[word] = " ".join(parts).strip('"')
            elif mark == "(":
                arguments = []
                while (part := take()) != ")":
                    if part != ",":
                        arguments.append(part)
                after = take()
                if after == "{":
                    child = Group(word, arguments)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes.setdefault(word, arguments)
                else:
                    raise LibertyError(f"unexpected {after!r} after {word}(...)")
            else:
                raise LibertyError(f"unexpected {mark!r} after {word}")

    word = take()
    if word != "library" or take() != "(":
        raise LibertyError("no library group")
    arguments = []
    while (part := take()) != ")":
        arguments.append(part)
    if take() != "{":
        raise LibertyError("no library body")
    library = Group("library", arguments)
    body(library)
    return library


def numbers(argument):
    return [float(item) for item in argument.strip('"').replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        axes = {}
        for number in ("1", "2"):
            variable = template.value(f"variable_{number}") if template else None
            index = group.value(f"index_{number}") or (template.value(f"index_{number}") if template else None)
            if variable and index:
                axes[variable] = numbers(index[0])
        rows = [numbers(row) for row in group.value("values", [])]
        self.variables = [template.value(f"variable_{n}") for n in ("1", "2")
                          if template and template.value(f"variable_{n}")] if template else []
        self.axes = [axes[variable] for variable in self.variables]
        self.rows = rows
        if not rows or any(len(row) != len(rows[0]) for row in rows):
            raise LibertyError(f"ragged table {group.kind}({group.name()})")
        if len(self.axes) == 2 and (len(rows) != len(self.axes[0]) or len(rows[0]) != len(self.axes[1])):
            raise LibertyError(f"table {group.kind}({group.name()}) does not fit its indices")
        if len(self.axes) == 1 and len(rows) == 1 and len(rows[0]) != len(self.axes[0]):
            raise LibertyError(f"table {group.kind}({group.name()}) does not fit its index")

    def at(self, point):
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], point[self.variables[0]])
        first, second = self.axes
        x = point[self.variables[0]]
        column = [interpolate(second, row, point[self.variables[1]]) for row in self.rows]
        return interpolate(first, column, x)


def interpolate(axis, values, x):
    # linear between the two nearest points, and beyond the ends along the last segment
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def liberty_arcs(path):
    """{(pin, check): value} at the flat run's boundary conditions, the pins' directions and clock tree paths"""
    library = parse_liberty(path.read_text())
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, not one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    if not pins:
        raise LibertyError("no pins")
    point = {"related_pin_transition": INPUT_SLEW, "constrained_pin_transition": INPUT_SLEW,
             "input_net_transition": INPUT_SLEW}
    directions = {}
    arcs = {}
    tree = {}
    for pin in pins:
        name = pin.name()
        directions[name] = pin.value("direction")
        # the load axis starts at the port's own net, which the timer adds to the board's load
        point["total_output_net_capacitance"] = float(pin.value("capacitance", 0.0)) + OUTPUT_LOAD
        for timing in pin.children("timing"):
            kind = timing.value("timing_type", "combinational")
            clock = timing.value("related_pin", name)
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    table = tables.get(f"{transition}_constraint")
                    if table is None:
                        raise LibertyError(f"{name}: {kind} without {transition}_constraint")
                    arcs[(name, clock, check, transition)] = table.at(point)
            elif kind == "rising_edge":
                # the view keeps its early times in the arcs with an sdf_cond, its late times in the others
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is None:
                        raise LibertyError(f"{name}: rising_edge without cell_{transition}")
                    key = (name, clock, side, transition)
                    if key in arcs:
                        raise LibertyError(f"{name}: two {side} arcs from {clock}")
                    arcs[key] = table.at(point)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for transition in ("rise", "fall"):
                    table = tables.get(f"cell_{transition}")
                    if table is not None:
                        tree[(name, kind.split("_")[0], transition)] = table.at(point)
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                arcs[(name, clock, kind, "-")] = None
    return directions, arcs, tree


def read_flat(path):
    corner = None
    insertion = {}
    values = {}
    clocks = {}
    ends = {}
    asynchronous = set()
    captures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise LibertyError(f"{path.name} was cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2:
            corner = fields[1]
        elif fields[0] == "insertion" and len(fields) == 3:
            insertion[fields[1]] = float(fields[2])
        elif fields[0] == "asynchronous" and len(fields) == 2:
            asynchronous.add(fields[1])
        elif fields[0] == "capture" and len(fields) == 7:
            captures[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
        elif fields[0] in ("input", "output") and len(fields) == 4 and fields[3] == "untimed":
            clocks[fields[1]] = None
        elif fields[0] in ("input", "output") and len(fields) == 6 and fields[5] == "none":
            clocks[fields[1]] = fields[2]
            values[(fields[1], fields[2], fields[3], fields[4])] = None
        elif fields[0] in ("input", "output") and len(fields) == 7:
            clocks[fields[1]] = fields[2]
            key = (fields[1], fields[2], fields[3], fields[4])
            values[key] = float(fields[5])
            ends[key] = ("to " if fields[0] == "input" else "from ") + fields[6]
        else:
            raise LibertyError(f"{path.name} line {number}: {line!r}")
    if corner is None or not insertion or not values:
        raise LibertyError(f"{path.name} is incomplete")
    return corner, insertion, clocks, values, ends, asynchronous, captures


def group_name(pin):
    return re.sub(r"\[\d+\]$", "[*]", pin)


def compare(corner, flat_path, liberty_path, waivers=None, used=None):
    try:
        flat_corner, insertion, clocks, flat, paths, asynchronous, captures = read_flat(flat_path)
        directions, arcs, tree = liberty_arcs(liberty_path)
    except (OSError, UnicodeDecodeError, ValueError, LibertyError) as error:
        fail_read(f"{corner}: {error}")
    if flat_corner != corner:
        fail_read(f"{flat_path.name} is of corner {flat_corner}, not {corner}")
    lines = []
    faults = []

    # insertion delay
    for clock, mean in sorted(insertion.items()):
        late = tree.get((clock, "max", "rise"))
        early = tree.get((clock, "min", "rise"))
        view = f", view's clock tree path {early:.1f} to {late:.1f} ps" if late is not None and early is not None else ""
        lines.append(f"{corner} {clock} insertion: mean arrival at the registers {mean:.1f} ps{view}")

    # pins of one side missing on the other
    for pin in sorted(set(directions) - set(clocks) - set(insertion)):
        faults.append(f"{pin}: in the view, not in the flat run")
    for pin in sorted(set(clocks) - set(directions)):
        faults.append(f"{pin}: in the flat run, not in the view")

    # worst difference by group; a missing arc counts against its group
    groups = defaultdict(lambda: {"pins": set(), "worst": None, "checks": set(), "ratios": [], "faults": 0})
    for key in sorted(arcs):
        if flat.get(key) is None:
            pin, clock, check, transition = key
            faults.append(f"{pin}: view has {check} {transition} against {clock}, the flat run has no such path")
            groups[(group_name(pin), clock)]["faults"] += 1
    for key, value in sorted(flat.items()):
        pin, clock, check, transition = key
        entry = groups[(group_name(pin), clock)]
        entry["pins"].add(pin)
        if value is None:
            continue
        entry["checks"].add(check)
        reference = arcs.get(key)
        if reference is None:
            faults.append(f"{pin}: flat {check} {transition} {value:.1f} ps against {clock} {paths[key]}, "
                          "no arc in the view")
            entry["faults"] += 1
            continue
        # an asynchronous input's bound leaves out the first stage's clock arrival, from which the view's
        # setup arc counts back to the clock's edge at the pin
        if pin in asynchronous and check == "setup":
            if key not in captures:
                faults.append(f"{pin}: setup {transition} against {clock} has no clock arrival at its first stage")
                entry["faults"] += 1
                continue
            value -= captures[key]
            entry["arrival"] = max(entry.get("arrival", 0.0), captures[key])
        difference = reference - value
        waiver = (waivers or {}).get((pin, check, transition))
        if waiver is not None and TOLERANCE_PS < abs(difference) <= waiver:
            used.add((pin, check, transition))
            lines.append(f"{corner} waived {pin} {check} {transition}: view {reference:.1f} ps, flat {value:.1f} ps "
                         f"({paths[key]}), differs by {difference:+.1f} ps, within the waiver's {waiver:g} ps")
        elif abs(difference) > TOLERANCE_PS:
            faults.append(f"{pin}: {check} {transition} view {reference:.1f} ps, flat {value:.1f} ps ({paths[key]}), "
                          f"differs by {difference:+.1f} ps")
            entry["faults"] += 1
        if check in ("max", "min") and reference > 0:
            entry["ratios"].append(value / reference)
        if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
            entry["worst"] = (difference, pin, check, transition, reference, value)
    untimed = defaultdict(set)
    for (name, clock), entry in sorted(groups.items()):
        if entry["worst"] is None:
            if entry["faults"]:
                lines.append(f"{corner} {name:<16} {clock:<8} arcs in the view, no path in the flat run FAIL")
            else:
                untimed[name] |= entry["pins"]
            continue
        difference, pin, check, transition, reference, value = entry["worst"]
        status = f"FAIL ({entry['faults']} faults)" if entry["faults"] else "ok"
        if entry["pins"] & asynchronous:
            status = (f"asynchronous, setup from its bound less the first stage's clock arrival "
                      f"of up to {entry.get('arrival', 0.0):.1f} ps, {status}")
        ratios = f"; flat/view {min(entry['ratios']):.3f} to {max(entry['ratios']):.3f}" if entry["ratios"] else ""
        lines.append(f"{corner} {name:<16} {clock:<8} {len(entry['pins']):3d} pins, {'/'.join(sorted(entry['checks']))}: "
                     f"worst difference {difference:+6.2f} ps at {pin} {check} {transition} "
                     f"(view {reference:.1f}, flat {value:.1f}{ratios}) {status}")
    for pin, clock in sorted(clocks.items()):
        if clock is None:
            untimed[group_name(pin)].add(pin)
    if untimed:
        lines.append(f"{corner} no timed path in the flat run: " + ", ".join(
            f"{name} ({len(pins)} pins)" if len(pins) > 1 else next(iter(pins)) for name, pins in sorted(untimed.items())))
    return lines, [f"{corner} FAULT {fault}" for fault in faults]


def main():
    arguments = []
    waivers = {}
    words = sys.argv[1:]
    while words:
        word = words.pop(0)
        if word != "--waive":
            arguments.append(word)
            continue
        fields = words.pop(0).split(":") if words else []
        try:
            waivers[tuple(fields[:3])] = float(fields[3])
        except (IndexError, ValueError):
            fields = []
        if len(fields) != 4:
            print("check_liberty: a waiver is PIN:CHECK:TRANSITION:MAX_PS")
            sys.exit(2)
    if len(arguments) < 2:
        print("usage: check_liberty.py FLAT_DIR LIBERTY_DIR [CORNER ...] [--waive PIN:CHECK:TRANSITION:MAX_PS ...]")
        sys.exit(2)
    flat_dir = Path(arguments[0])
    liberty_dir = Path(arguments[1])
    corners = arguments[2:] or list(CORNERS)
    details = []
    used = set()
    for corner in corners:
        flat_path = flat_dir / f"flat_{corner}.tsv"
        liberty_path = liberty_dir / f"body_demod_{corner}.lib"
        for path in (flat_path, liberty_path):
            if not path.is_file():
                fail_read(f"no file {path}")
        lines, found = compare(corner, flat_path, liberty_path, waivers, used)
        print("\n".join(lines))
        details += found
    for waiver in sorted(set(waivers) - used):
        details.append(f"FAULT waiver {':'.join(waiver)} is needed at no corner")
    print("\n".join(details))
    print(f"tolerance {TOLERANCE_PS:g} ps, input slew {INPUT_SLEW:g} ps, output load {OUTPUT_LOAD:g} fF "
          "and the port's own capacitance")
    print(f"{len(details)} faults")
    sys.exit(1 if details else 0)


if __name__ == "__main__":
    main()
