#!/usr/bin/env python3
"""Draw a placed or routed DEF of body_demod with each unit in its own colour."""

import argparse
import re
import struct
import subprocess
import sys
import zlib
from collections import Counter
from pathlib import Path

import numpy as np

# legend order follows the samples from the loader through the passes to the unloader
UNITS = {
    "loader": ("sample loader", "loader", "#e6194b"),
    "sram": ("SRAM pairs", "core.memory.g_bank[N].sram", "#4363d8"),
    "memory": ("bank crossbar and queues", "core.memory", "#42d4f4"),
    "sequencer": ("pass sequencer", "core.sequencer", "#911eb4"),
    "operands": ("operand file", "core.operands", "#f58231"),
    "lanes": ("lanes", "core.lanes", "#3cb44b"),
    "core": ("core glue", "core", "#800000"),
    "unloader": ("carrier unloader", "unloader", "#f032e6"),
    "si": ("SI unit", "si", "#d4a600"),
    "control": ("APB registers, crossings, resets", "registers, *_crossing, *_reset", "#9a6324"),
    "counters": ("status counters", "top level, counts_gate", "#808000"),
    "thru": ("through pipeline", "thru", "#008080"),
    "buffers": ("clock tree and repair", "clkbuf, hold, rebuffer, remap, input, output", "#8c8c8c"),
    "fill": ("fill, decap and taps", "FILLER, DECAP, TAPCELL", "#dedede"),
    "spares": ("spare cells", "spare_*", "#000075"),
}
DARK = "#1a1a1a"

HIERARCHY = {
    "loader": "loader",
    "unloader": "unloader",
    "si": "si",
    "thru": "thru",
    "registers": "control",
    "control_crossing": "control",
    "status_crossing": "control",
    "apb_reset": "control",
    "core_reset": "control",
    "counts_gate": "counters",
}
CORE = {"memory": "memory", "sequencer": "sequencer", "operands": "operands", "lanes": "lanes"}

# top-level ports by the unit that they serve, the rest (clocks, resets, scan) in black
PORTS = {"smp": "loader", "chv": "si", "si": "si", "car": "unloader", "apb": "control", "thru": "thru"}

# synthesis names the top level's own cells _N_ or after a register ($_DFF...), the router its buffers by job
SYNTHESIZED = re.compile(r"^_\d+_$|\$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SHAPE = re.compile(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unit_of(name, master):
    if master.startswith("fakeram"):
        return "sram"
    if PHYSICAL.match(master):
        return "fill"
    path = name.replace("\\", "").split(".")
    if len(path) == 1:
        if path[0].startswith("spare_"):
            return "spares"
        if path[0].startswith("scan_gate_"):
            return "control"
        return "counters" if SYNTHESIZED.search(path[0]) else "buffers"
    if path[0] == "core":
        return CORE.get(path[1], "core") if len(path) > 2 else "core"
    if path[0] in HIERARCHY:
        return HIERARCHY[path[0]]
    raise SystemExit(f"unit_picture: instance {name} belongs to no known unit")


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = block = use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, block = words[1], False
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block = True
                pins[macro] = []
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif block and words[0] == "PIN":
                use = "SIGNAL"
            elif block and words[0] == "USE":
                use = words[1]
            elif block and words[0] == "RECT" and use == "SIGNAL":
                pins[macro].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "OBS":
                use = None
    if not sizes:
        raise SystemExit("unit_picture: no cell sizes in the LEF files")
    return sizes, pins


def statements(lines):
    text = ""
    for line in lines:
        if line.startswith("END "):
            return
        text += line
        if text.rstrip().endswith(";"):
            yield text
            text = ""


def read_def(path):
    dbu = 1000
    die = None
    components, ports = [], []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                listed = 0
                for entry in statements(lines):
                    fields = entry.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise SystemExit(f"unit_picture: cannot read component '{entry.strip()[:80]}'")
                    listed += 1
                    placement = PLACEMENT.search(entry)
                    if placement:
                        components.append((fields[1], fields[2], *placement.groups()))
                if listed != int(words[1]):
                    raise SystemExit(f"unit_picture: COMPONENTS gives {words[1]}, the section holds {listed}")
            elif words[:1] == ["PINS"]:
                for entry in statements(lines):
                    if "USE POWER" in entry or "USE GROUND" in entry:
                        continue
                    placement = PLACEMENT.search(entry)
                    shape = SHAPE.search(entry)
                    if not placement or not shape:
                        raise SystemExit(f"unit_picture: cannot place pin '{entry.strip()[:80]}'")
                    ports.append((entry.split()[1], placement.groups(), [int(value) for value in shape.groups()]))
                if components:
                    break
    if die is None or not components:
        raise SystemExit(f"unit_picture: {path} has no die area or no placed components")
    return dbu, die, components, ports


def oriented_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def in_placed_box(x, y, width, height, orient):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (height - y, width - x),
        "FE": (y, x),
    }[orient]


def about_origin(x, y, orient):
    return {
        "N": (x, y),
        "S": (-x, -y),
        "FN": (-x, y),
        "FS": (x, -y),
        "W": (-y, x),
        "E": (y, -x),
        "FW": (-y, -x),
        "FE": (y, x),
    }[orient]


def colour(code):
    return np.array([int(code[index : index + 2], 16) for index in (1, 3, 5)], dtype=np.uint8)


class Canvas:
    def __init__(self, die, dbu, scale):
        self.die, self.pixels, self.margin = die, scale / dbu, int(3 * scale)
        self.width = int(round((die[2] - die[0]) * self.pixels)) + 2 * self.margin
        self.height = int(round((die[3] - die[1]) * self.pixels)) + 2 * self.margin
        self.image = np.full((self.height, self.width, 3), 255, dtype=np.uint8)

    def column(self, x):
        return self.margin + int(round((x - self.die[0]) * self.pixels))

    def row(self, y):
        return self.margin + int(round((self.die[3] - y) * self.pixels))

    def box(self, left, bottom, right, top, paint, least=1):
        x0, x1 = sorted((self.column(left), self.column(right)))
        y0, y1 = sorted((self.row(top), self.row(bottom)))
        if x1 - x0 < least:
            x0 = (x0 + x1 - least) // 2
            x1 = x0 + least
        if y1 - y0 < least:
            y0 = (y0 + y1 - least) // 2
            y1 = y0 + least
        self.image[max(y0, 0) : max(y1, 0), max(x0, 0) : max(x1, 0)] = paint

    def outline(self, left, bottom, right, top, paint, thickness):
        x0, x1 = self.column(left), self.column(right)
        y0, y1 = self.row(top), self.row(bottom)
        self.image[y0 : y0 + thickness, x0:x1] = paint
        self.image[y1 - thickness : y1, x0:x1] = paint
        self.image[y0:y1, x0 : x0 + thickness] = paint
        self.image[y0:y1, x1 - thickness : x1] = paint

    def png(self):
        rows = np.concatenate([np.zeros((self.height, 1), np.uint8), self.image.reshape(self.height, -1)], axis=1)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (
            b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 6))
            + chunk(b"IEND", b"")
        )


def draw_srams(canvas, cells, sizes, macro_pins, dbu, scale):
    paint = colour(DARK)
    labels = []
    for name, master, x, y, orient in cells:
        width, height = (dbu * value for value in sizes[master])
        placed_width, placed_height = oriented_size(width, height, orient)
        canvas.outline(x, y, x + placed_width, y + placed_height, paint, max(2, int(scale / 4)))
        for left, bottom, right, top in macro_pins.get(master, []):
            x0, y0 = in_placed_box(dbu * left, dbu * bottom, width, height, orient)
            x1, y1 = in_placed_box(dbu * right, dbu * top, width, height, orient)
            mark = max(3, int(scale / 2))
            canvas.box(x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1), paint, mark)
        bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        labels.append((f"bank {bank.group(1) if bank else '?'}", x + placed_width / 2, y + placed_height / 2))
    return labels


def draw_ports(canvas, ports, paints, scale):
    die, margin = canvas.die, canvas.margin
    reach = int(2 * scale)
    served = Counter()
    for name, (x, y, orient), (left, bottom, right, top) in ports:
        corners = [about_origin(u, v, orient) for u, v in ((left, bottom), (right, top))]
        x0, x1 = sorted(int(x) + u for u, _ in corners)
        y0, y1 = sorted(int(y) + v for _, v in corners)
        unit = PORTS.get(name.split("_")[0])
        served[unit] += 1
        paint = paints[unit] if unit else colour(DARK)

        # a tick out of the nearest edge, so that each bus shows as a band in its unit's colour
        edge = min((x0 - die[0], "left"), (die[2] - x1, "right"), (y0 - die[1], "bottom"), (die[3] - y1, "top"))[1]
        column0 = canvas.column(x0)
        column1 = max(canvas.column(x1), column0 + 1)
        row0 = canvas.row(y1)
        row1 = max(canvas.row(y0), row0 + 1)
        if edge == "left":
            canvas.image[row0:row1, margin - reach : margin + 2] = paint
        elif edge == "right":
            canvas.image[row0:row1, canvas.width - margin - 2 : canvas.width - margin + reach] = paint
        elif edge == "bottom":
            canvas.image[canvas.height - margin - 2 : canvas.height - margin + reach, column0:column1] = paint
        else:
            canvas.image[margin - reach : margin + 2, column0:column1] = paint
    return served


def draw_congestion(canvas, report, dbu, scale):
    entries = Path(report).read_text().split("violation type:")[1:]
    paint = colour(DARK)
    for number, entry in enumerate(entries, 1):
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not match:
            raise SystemExit(f"unit_picture: congestion entry {number} of {report} does not parse")
        left, bottom, right, top = (dbu * float(value) for value in match.groups())
        reach = dbu * 1.5
        canvas.outline(int(left - reach), int(bottom - reach), int(right + reach), int(top + reach), paint,
                       max(2, int(scale / 4)))
    return len(entries)


def legend(canvas, counts, caption, labels):
    point = max(12, canvas.width // 70)
    line = int(point * 1.6)
    per_column = -(-len(UNITS) // 3)
    slot = (canvas.width - 2 * canvas.margin) // 3
    height = canvas.height + (per_column + 1) * line + point
    draw = ["-background", "white", "-gravity", "northwest"]
    draw += ["-extent", f"{canvas.width}x{height}", "-font", "DejaVu-Sans", "-pointsize", str(point)]
    for index, (unit, (label, _, code)) in enumerate(UNITS.items()):
        left = canvas.margin + (index // per_column) * slot
        top = canvas.height + (index % per_column) * line
        count = f"{counts[unit]} macros" if unit == "sram" else f"{counts[unit]:,}"
        draw += ["-fill", code, "-stroke", DARK, "-draw", f"rectangle {left},{top} {left + point},{top + point}"]
        draw += ["-stroke", "none", "-fill", DARK]
        draw += ["-annotate", f"+{left + int(point * 1.5)}+{top - int(point * 0.15)}", f"{label}  {count}"]
    draw += ["-fill", "#505050", "-annotate", f"+{canvas.margin}+{canvas.height + per_column * line}", caption]

    # bank numbers, centred on each macro
    draw += ["-gravity", "center", "-fill", "white", "-pointsize", str(int(point * 0.9))]
    for text, x, y in labels:
        draw += ["-annotate", f"{canvas.column(x) - canvas.width // 2:+d}{canvas.row(y) - height // 2:+d}", text]
    return draw + ["-alpha", "off"]


def main():
    parser = argparse.ArgumentParser(description="placement picture coloured by unit")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per micron")
    parser.add_argument("--no-fill", action="store_true", help="leave out fill, decap and tap cells")
    parser.add_argument("--congestion", help="the router's congestion report, whose gcells are drawn over the cells")
    arguments = parser.parse_args()

    sizes, macro_pins = read_lefs(arguments.lef)
    dbu, die, components, ports = read_def(arguments.def_file)
    canvas = Canvas(die, dbu, arguments.scale)
    paints = {unit: colour(code) for unit, (_, _, code) in UNITS.items()}

    layers = {unit: [] for unit in UNITS}
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"unit_picture: no LEF size for {master} ({name})")
        layers[unit_of(name, master)].append((name, master, int(x), int(y), orient))

    # fill and buffers first, so that unit logic lands over them
    order = ["fill", "buffers"] + [unit for unit in UNITS if unit not in ("fill", "buffers", "sram")] + ["sram"]
    for unit in order:
        if unit == "fill" and arguments.no_fill:
            continue
        for name, master, x, y, orient in layers[unit]:
            width, height = oriented_size(*(dbu * value for value in sizes[master]), orient)
            canvas.box(x, y, x + width, y + height, paints[unit])
    labels = draw_srams(canvas, layers["sram"], sizes, macro_pins, dbu, arguments.scale)
    canvas.outline(*die, colour(DARK), 2)
    served = draw_ports(canvas, ports, paints, arguments.scale)
    congested = draw_congestion(canvas, arguments.congestion, dbu, arguments.scale) if arguments.congestion else None

    counts = {unit: len(cells) for unit, cells in layers.items()}
    logic = sum(count for unit, count in counts.items() if unit not in ("fill", "sram"))
    print(f"{'unit':<34}{'colour':<9}{'cells':>9}{'share':>8}  instances")
    for unit, (label, prefix, code) in UNITS.items():
        share = "" if unit in ("fill", "sram") else f"{100.0 * counts[unit] / logic:.1f}%"
        print(f"{label:<34}{code:<9}{counts[unit]:>9}{share:>8}  {prefix}")
    print("ports: " + ", ".join(f"{UNITS[unit][0] if unit else 'clocks, resets, scan'} {count}"
                                for unit, count in served.items()))

    size = f"{(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um"
    caption = f"{Path(arguments.def_file).name}, {size}, cells by unit, ports coloured by the unit that they serve"
    if congested is not None:
        caption += f", {congested} congested gcells ringed in black"
    Path(arguments.image).parent.mkdir(parents=True, exist_ok=True)
    command = ["convert", "png:-", *legend(canvas, counts, caption, labels), arguments.image]
    subprocess.run(command, input=canvas.png(), check=True)


if __name__ == "__main__":
    sys.exit(main())
