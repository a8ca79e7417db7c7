#!/usr/bin/env python3
"""Compare the block's abstract LEF with its routed DEF, and with the LEF of an earlier layout.

Usage: check_lef.py LEF DEF [--against EARLIER.lef]
       check_lef.py LEF DEF|- --order-against EARLIER.lef
With --against the outline and every pin's shapes must equal the earlier LEF's. With --order-against the
outline and the pins' positions may differ, but every signal pin must keep its edge, its place in the order
along that edge, its layers and its shapes' width and depth; a DEF of - leaves out the comparison with the
layout.

Exit 0 when they agree, 1 on a fault, 2 when a file can't be read.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M7"
EDGES = ("left", "right", "bottom", "top")
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]


class ReadError(Exception):
    pass


def read_lef(path):
    """{'size': (w, h), 'pins': {name: {...}}, 'obs': {layer: [rect]}} in database units of 1/1000 um"""
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    # statements end with ';' except those that open or close a block, which stand on their own line
    statements = []
    current = []
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        words = code.replace(";", " ; ").split()
        if not words:
            continue
        if not current and words[0] in ("MACRO", "PIN", "PORT", "OBS", "END") and ";" not in words:
            statements.append((number, words))
            continue
        for word in words:
            if word == ";":
                statements.append((number, current))
                current = []
            else:
                current.append(word)
    if current:
        raise ReadError(f"{path.name}: statement without ';' at the end: {' '.join(current)}")

    macros = []
    pin = None
    section = None
    layer = None
    for number, tokens in statements:
        head = tokens[0]
        if head == "MACRO":
            macros.append({"name": tokens[1], "size": None, "pins": {}, "obs": defaultdict(list), "origin": (0, 0)})
            section = "macro"
        elif not macros:
            continue
        elif head == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(list), "line": number}
            macros[-1]["pins"][tokens[1]] = pin
            section = "pin"
        elif head == "OBS":
            section = "obs"
            layer = None
        elif head == "PORT":
            layer = None
        elif head == "END":
            if len(tokens) == 1:
                if section == "obs":
                    section = "macro"
                continue
            if tokens[1] in macros[-1]["pins"]:
                section = "macro"
                pin = None
            elif tokens[1] == macros[-1]["name"]:
                section = None
                macros[-1]["closed"] = True
        elif section is None:
            continue
        elif head == "SIZE" and section == "macro":
            if len(tokens) != 4 or tokens[2] != "BY":
                raise ReadError(f"{path.name} line {number}: SIZE {' '.join(tokens[1:])}")
            macros[-1]["size"] = (units(tokens[1]), units(tokens[3]))
        elif head == "ORIGIN" and section == "macro":
            macros[-1]["origin"] = (units(tokens[1]), units(tokens[2]))
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = tokens[1]
        elif head == "USE" and section == "pin":
            pin["use"] = tokens[1]
        elif head == "LAYER" and section in ("pin", "obs"):
            layer = tokens[1]
        elif head == "RECT" and section in ("pin", "obs"):
            values = tokens[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise ReadError(f"{path.name} line {number}: RECT {' '.join(tokens[1:])}")
            x1, y1, x2, y2 = (units(value) for value in values)
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            (pin["shapes"] if section == "pin" else macros[-1]["obs"])[layer].append(rect)
        elif head in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise ReadError(f"{path.name} line {number}: {head} shapes are not read by this check")
    if len(macros) != 1:
        raise ReadError(f"{path.name}: {len(macros)} macros, not one")
    if not macros[0].get("closed"):
        raise ReadError(f"{path.name}: no END {macros[0]['name']}")
    if macros[0]["size"] is None:
        raise ReadError(f"{path.name}: no SIZE")
    return macros[0]


def units(value):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise ReadError(f"not a number: {value}")


ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_def(path):
    """die area and {pin: {...}} from the DEF's head, in database units; the file is read up to END PINS"""
    die = None
    scale = None
    pins = {}
    try:
        with path.open() as handle:
            lines = iter(enumerate(handle, 1))
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise ReadError(f"{path.name} line {number}: only a rectangular die area is read")
                    die = (min(points[0], points[2]), min(points[1], points[3]),
                           max(points[0], points[2]), max(points[1], points[3]))
                elif words[0] == "PINS":
                    pins = read_def_pins(path, lines)
                    break
                elif words[:2] == ["END", "DESIGN"]:
                    break
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    if scale is None or die is None or not pins:
        raise ReadError(f"{path.name}: no UNITS, DIEAREA or PINS")
    if scale != 1000:
        factor = 1000 / scale
        die = tuple(round(value * factor) for value in die)
        for pin in pins.values():
            for layer, rects in pin["shapes"].items():
                pin["shapes"][layer] = [tuple(round(value * factor) for value in rect) for rect in rects]
    return die, pins


def read_def_pins(path, lines):
    pins = {}
    statement = []
    start = None
    for number, line in lines:
        if line.split()[:2] == ["END", "PINS"]:
            if statement:
                raise ReadError(f"{path.name} line {start}: pin without ';'")
            return pins
        if start is None:
            start = number
        statement += line.replace("(", " ( ").replace(")", " ) ").split()
        if statement and statement[-1] == ";":
            name, pin = def_pin(path, start, statement[:-1])
            pins[name] = pin
            statement = []
            start = None
    raise ReadError(f"{path.name}: no END PINS")


def def_pin(path, number, words):
    if words[0] != "-":
        raise ReadError(f"{path.name} line {number}: pin entry begins with {words[0]}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": defaultdict(list), "line": number}
    ports = []
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ReadError(f"{path.name} line {number}: unread {word!r} in pin {name}")
        key = words[index + 1]
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "PORT":
            if shapes:
                raise ReadError(f"{path.name} line {number}: pin {name} has a port without a placement")
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            coordinates = []
            while index < len(words) and words[index] == "(":
                coordinates += [int(words[index + 1]), int(words[index + 2])]
                index += 4
            if len(coordinates) != 4:
                raise ReadError(f"{path.name} line {number}: pin {name} layer {layer} shape")
            shapes.append((layer, coordinates))
        elif key in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
            index += 5
            if orientation not in ORIENTATIONS:
                raise ReadError(f"{path.name} line {number}: pin {name} orientation {orientation} is not read")
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in shapes:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                pin["shapes"][layer].append((min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
            ports.append((x, y))
            shapes = []
        else:
            raise ReadError(f"{path.name} line {number}: pin {name} has '+ {key}', which is not read")
    if shapes or not ports:
        raise ReadError(f"{path.name} line {number}: pin {name} is not placed")
    return name, pin


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def microns(rect):
    return "(" + " ".join(f"{value / 1000:g}" for value in rect) + ")"


def covered_area(rects, window):
    """area of window covered by the union of rects"""
    clipped = []
    for x1, y1, x2, y2 in rects:
        x1, y1 = max(x1, window[0]), max(y1, window[1])
        x2, y2 = min(x2, window[2]), min(y2, window[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({value for rect in clipped for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in clipped if rect[0] <= left and right <= rect[2])
        length = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def compare_shapes(name, lef_shapes, def_shapes, faults):
    """(equal, inside) counts; a LEF shape must equal or lie inside a DEF shape on its layer, and every DEF
    shape must hold a LEF shape"""
    equal = within = 0
    if set(lef_shapes) != set(def_shapes):
        faults.append(f"{name}: layers {' '.join(sorted(lef_shapes))} in the LEF, {' '.join(sorted(def_shapes))} in the DEF")
        return equal, within
    for layer in sorted(def_shapes):
        for rect in lef_shapes[layer]:
            if rect in def_shapes[layer]:
                equal += 1
            elif any(inside(rect, outer) for outer in def_shapes[layer]):
                within += 1
            else:
                faults.append(f"{name}: LEF shape {layer} {microns(rect)} is outside every DEF shape "
                              f"{' '.join(microns(outer) for outer in def_shapes[layer])}")
        for outer in def_shapes[layer]:
            if not any(inside(rect, outer) for rect in lef_shapes[layer]):
                faults.append(f"{name}: DEF shape {layer} {microns(outer)} has no LEF shape")
    return equal, within


def compare_lefs(macro, earlier):
    """faults where the outline or a pin's shapes differ from the earlier abstract"""
    faults = []
    if macro["size"] != earlier["size"]:
        faults.append(f"SIZE {macro['size'][0] / 1000:g} BY {macro['size'][1] / 1000:g}, earlier "
                      f"{earlier['size'][0] / 1000:g} BY {earlier['size'][1] / 1000:g}")
    for name in sorted(set(macro["pins"]) ^ set(earlier["pins"])):
        faults.append(f"{name}: in {'this' if name in macro['pins'] else 'the earlier'} LEF only")
    for name in sorted(set(macro["pins"]) & set(earlier["pins"])):
        now = {layer: sorted(rects) for layer, rects in macro["pins"][name]["shapes"].items()}
        before = {layer: sorted(rects) for layer, rects in earlier["pins"][name]["shapes"].items()}
        if now != before:
            faults.append(f"{name}: shapes differ from the earlier LEF")
    return faults


def pin_sides(pins, size, which, faults):
    """{name: (edge, position along it, sorted (layer, width, depth) of its shapes)}; a pin must touch exactly
    one edge"""
    sides = {}
    for name, pin in pins.items():
        rects = [(layer, rect) for layer in sorted(pin["shapes"]) for rect in pin["shapes"][layer]]
        edges = set()
        for layer, (x1, y1, x2, y2) in rects:
            edges.update(edge for edge, touches in zip(EDGES, (x1 == 0, x2 == size[0], y1 == 0, y2 == size[1]))
                         if touches)
        if len(edges) != 1:
            faults.append(f"{name}: touches {' and '.join(sorted(edges)) or 'no'} "
                          f"edge{'s' if len(edges) > 1 else ''} in {which} LEF")
            continue
        edge = edges.pop()
        upright = edge in ("left", "right")
        shapes = sorted((layer, y2 - y1, x2 - x1) if upright else (layer, x2 - x1, y2 - y1)
                        for layer, (x1, y1, x2, y2) in rects)
        position = min(rect[1] if upright else rect[0] for layer, rect in rects)
        sides[name] = (edge, position, shapes)
    return sides


def shape_sizes(shapes):
    return ", ".join(f"{layer} {width / 1000:g} by {depth / 1000:g}" for layer, width, depth in shapes)


def out_of_order(now, before):
    """indices of the names in now that lie outside its longest run in the order of before"""
    rank = {name: index for index, name in enumerate(before)}
    ranks = [rank[name] for name in now]
    length = [1] * len(ranks)
    previous = [None] * len(ranks)
    for index, value in enumerate(ranks):
        for other in range(index):
            if ranks[other] < value and length[other] + 1 > length[index]:
                length[index] = length[other] + 1
                previous[index] = other
    kept = set()
    index = max(range(len(ranks)), key=lambda candidate: length[candidate]) if ranks else None
    while index is not None:
        kept.add(index)
        index = previous[index]
    return [index for index in range(len(now)) if index not in kept]


def compare_order(macro, earlier):
    """faults where a signal pin left its edge or its place along it, or changed its layers or shapes, and
    notes on the outline and on the count of supply straps; pins are counted along an edge from its lower or
    left end"""
    faults = []
    notes = []
    if macro["size"] != earlier["size"]:
        notes.append(f"SIZE {macro['size'][0] / 1000:g} BY {macro['size'][1] / 1000:g}, earlier "
                     f"{earlier['size'][0] / 1000:g} BY {earlier['size'][1] / 1000:g}")
    for which, lef in (("this", macro), ("the earlier", earlier)):
        if lef["origin"] != (0, 0):
            faults.append(f"ORIGIN {lef['origin'][0] / 1000:g} {lef['origin'][1] / 1000:g} in {which} LEF, "
                          f"edges are read from 0 0")

    # signal pins
    now_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    before_pins = {name: pin for name, pin in earlier["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(now_pins) ^ set(before_pins)):
        faults.append(f"{name}: in {'this' if name in now_pins else 'the earlier'} LEF only")
    now = pin_sides(now_pins, macro["size"], "this", faults)
    before = pin_sides(before_pins, earlier["size"], "the earlier", faults)
    kept = []
    for name in sorted(set(now) & set(before)):
        if now[name][0] != before[name][0]:
            faults.append(f"{name}: on the {now[name][0]} edge, earlier on the {before[name][0]}")
            continue
        now_layers = sorted({shape[0] for shape in now[name][2]})
        before_layers = sorted({shape[0] for shape in before[name][2]})
        if now_layers != before_layers:
            faults.append(f"{name}: layers {' '.join(now_layers)}, earlier {' '.join(before_layers)}")
        elif now[name][2] != before[name][2]:
            faults.append(f"{name}: shapes {shape_sizes(now[name][2])} (width by depth), "
                          f"earlier {shape_sizes(before[name][2])}")
        kept.append(name)

    # order along each edge
    for edge in EDGES:
        names = [name for name in kept if now[name][0] == edge]
        now_order = sorted(names, key=lambda name: (now[name][1], name))
        before_order = sorted(names, key=lambda name: (before[name][1], name))
        place = {name: index for index, name in enumerate(before_order)}
        for index in out_of_order(now_order, before_order):
            name = now_order[index]
            neighbour = now_order[index - 1] if index else None
            if neighbour and place[neighbour] > place[name]:
                earlier_where = "before it"
            else:
                earlier_where = f"after {before_order[place[name] - 1]}" if place[name] else "first"
            faults.append(f"{name}: {'after ' + neighbour if neighbour else 'first'} along the {edge} edge "
                          f"(pin {index + 1} of {len(now_order)}), earlier {earlier_where} (pin {place[name] + 1})")

    # supply pins
    for name in SUPPLY:
        now_pin, before_pin = macro["pins"].get(name), earlier["pins"].get(name)
        if now_pin is None or before_pin is None:
            where = "this LEF only" if now_pin else "the earlier LEF only" if before_pin else "neither LEF"
            faults.append(f"{name}: in {where}")
            continue
        if sorted(now_pin["shapes"]) != sorted(before_pin["shapes"]):
            faults.append(f"{name}: layers {' '.join(sorted(now_pin['shapes']))}, "
                          f"earlier {' '.join(sorted(before_pin['shapes']))}")
        now_count = sum(len(rects) for rects in now_pin["shapes"].values())
        before_count = sum(len(rects) for rects in before_pin["shapes"].values())
        if now_count != before_count:
            notes.append(f"{name}: {now_count} shapes, earlier {before_count}")
    edges = len({side[0] for side in before.values()})
    return faults, notes, len(before_pins), edges


def main():
    arguments = sys.argv[1:]
    against = order_against = None
    if len(arguments) == 4 and arguments[2] == "--against":
        against = Path(arguments[3])
        arguments = arguments[:2]
    elif len(arguments) == 4 and arguments[2] == "--order-against":
        order_against = Path(arguments[3])
        arguments = arguments[:2]
    if len(arguments) != 2 or (arguments[1] == "-" and not order_against):
        print("usage: check_lef.py LEF DEF [--against EARLIER.lef]\n"
              "       check_lef.py LEF DEF|- --order-against EARLIER.lef")
        sys.exit(2)
    lef_path = Path(arguments[0])
    def_path = None if arguments[1] == "-" else Path(arguments[1])
    try:
        macro = read_lef(lef_path)
        die, def_pins = read_def(def_path) if def_path else (None, None)
        earlier = read_lef(against) if against else None
        order_earlier = read_lef(order_against) if order_against else None
    except ReadError as error:
        print(f"check_lef: cannot read: {error}")
        sys.exit(2)
    lines = []
    total = 0

    # the earlier layout's abstract
    if earlier:
        faults = compare_lefs(macro, earlier)
        lines.append(f"against {against}: outline and {len(earlier['pins'])} pins, {len(faults)} faults")
        lines += [f"  FAULT {fault}" for fault in faults[:20]]
        total += len(faults)

    # earlier abstract, pins by edge and order
    if order_earlier:
        faults, notes, pins, edges = compare_order(macro, order_earlier)
        lines.append(f"order against {order_against}: {pins} pins on {edges} edges, {len(faults)} faults")
        lines += [f"  NOTE {note}" for note in notes]
        lines += [f"  FAULT {fault}" for fault in faults[:20]]
        total += len(faults)

    if def_pins is None:
        lines.append("DEF: none given, so the outline and the pins are not compared with the layout")
    else:
        # outline
        faults = []
        width, height = die[2] - die[0], die[3] - die[1]
        if macro["size"] != (width, height):
            faults.append(f"SIZE {macro['size'][0] / 1000:g} BY {macro['size'][1] / 1000:g}, "
                          f"DIEAREA {width / 1000:g} by {height / 1000:g}")
        if macro["origin"] != (0, 0) or die[:2] != (0, 0):
            faults.append(f"origin {macro['origin']} in the LEF, die corner {die[:2]} in the DEF")
        lines.append(f"outline: SIZE {macro['size'][0] / 1000:g} BY {macro['size'][1] / 1000:g}, "
                     f"DIEAREA {width / 1000:g} by {height / 1000:g}, {len(faults)} faults")
        lines += [f"  FAULT {fault}" for fault in faults]
        total += len(faults)

        # signal pins
        faults = []
        lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(def_signals) - set(lef_signals)):
            faults.append(f"{name}: in the DEF, not in the LEF")
        for name in sorted(set(lef_signals) - set(def_signals)):
            faults.append(f"{name}: in the LEF, not in the DEF")
        equal = within = 0
        for name in sorted(set(lef_signals) & set(def_signals)):
            lef_pin, def_pin = lef_signals[name], def_signals[name]
            if lef_pin["direction"] != def_pin["direction"]:
                faults.append(f"{name}: DIRECTION {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
            if lef_pin["use"] != def_pin["use"]:
                faults.append(f"{name}: USE {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
            counts = compare_shapes(name, lef_pin["shapes"], def_pin["shapes"], faults)
            equal += counts[0]
            within += counts[1]
        lines.append(f"signal pins: {len(def_signals)} in the DEF, {len(lef_signals)} in the LEF, shapes {equal} equal "
                     f"and {within} inside the DEF's, {len(faults)} faults")
        lines += [f"  FAULT {fault}" for fault in faults]
        total += len(faults)

    # supply pins
    faults = []
    equal = within = 0
    for name, use in SUPPLY.items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            faults.append(f"{name}: not in the LEF")
            continue
        if lef_pin["use"] != use:
            faults.append(f"{name}: USE {lef_pin['use']} in the LEF, not {use}")
        layers = sorted(lef_pin["shapes"])
        if layers != [SUPPLY_LAYER]:
            faults.append(f"{name}: shapes on {' '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} only")
        if def_pins is None:
            continue
        def_pin = def_pins.get(name)
        if def_pin is None:
            faults.append(f"{name}: not among the DEF's pins")
            continue
        counts = compare_shapes(name, lef_pin["shapes"], def_pin["shapes"], faults)
        equal += counts[0]
        within += counts[1]
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY:
            faults.append(f"{name}: supply pin other than {' and '.join(SUPPLY)}")
    stripes = " and ".join(f"{name} {sum(len(rects) for rects in macro['pins'][name]['shapes'].values())}"
                           for name in SUPPLY if name in macro["pins"])
    compared = f"{equal} equal and {within} inside the DEF's" if def_pins is not None else "no DEF"
    lines.append(f"supply pins: {stripes} shapes, {compared}, {len(faults)} faults")
    lines += [f"  FAULT {fault}" for fault in faults]
    total += len(faults)

    # obstructions
    faults = []
    outline = (0, 0) + macro["size"]
    full = outline[2] * outline[3]
    shares = []
    for layer in BLOCKED_LAYERS:
        share = covered_area(macro["obs"].get(layer, []), outline) / full
        shares.append(f"{layer} {100 * share:.1f}%")
        if share < 1:
            faults.append(f"{layer}: obstruction covers {100 * share:.2f}% of the outline")
    others = sorted(set(macro["obs"]) - set(BLOCKED_LAYERS))
    lines.append(f"obstructions: {', '.join(shares)} of the outline"
                 f"{'; also on ' + ' '.join(others) if others else ''}, {len(faults)} faults")
    lines += [f"  FAULT {fault}" for fault in faults]
    total += len(faults)

    print("\n".join(lines))
    print(f"{total} faults")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
