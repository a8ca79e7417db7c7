#!/usr/bin/env python3
"""Routed wirelength of a DEF by net class, with the longest net of each class.

Usage: wire_lengths.py ROUTED.def [ROUTED.def ...]

A net's class follows its pins: clock nets (USE CLOCK), the SRAMs' read data and inputs, the through bus,
the lanes and operand file, and the rest. Every net must parse; exits 1 otherwise.
"""
import re
import sys
from pathlib import Path

# first match wins, on the net's USE and the text of its pins
CLASSES = [
    ("clock", lambda use, pins: use == "CLOCK"),
    ("SRAM read data", lambda use, pins: re.search(r"\.macro rd_out", pins)),
    ("SRAM inputs", lambda use, pins: re.search(r"\.macro \w+_in", pins)),
    ("through bus", lambda use, pins: re.search(r"PIN thru_|\( thru\.", pins)),
    ("operand file", lambda use, pins: re.search(r"\( core\.operands\.", pins)),
    ("lanes", lambda use, pins: re.search(r"\( core\.lanes\.", pins)),
    ("other signals", lambda use, pins: True),
]


def net_length(routing, scale):
    length = 0
    for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)", routing):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return length / scale


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for path in sys.argv[1:]:
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
        nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, flags=re.M | re.S)
        if not units or not nets:
            print(f"wire_lengths: {path} has no UNITS or NETS section")
            status = 1
            continue
        scale = float(units.group(1))
        entries = re.split(r"\n\s*- ", nets.group(2))[1:]
        if len(entries) != int(nets.group(1)):
            print(f"wire_lengths: {path} declares {nets.group(1)} nets and holds {len(entries)}")
            status = 1
            continue
        totals = {name: [0, 0.0, 0.0, ""] for name, _ in CLASSES}
        for entry in entries:
            name = entry.split()[0]
            head, _, routing = entry.partition("+ ROUTED")
            use = re.search(r"\+ USE (\w+)", entry)
            use = use.group(1) if use else "SIGNAL"
            pins = " ".join(re.findall(r"\( [^()]+ \)", head))
            kind = next(label for label, test in CLASSES if test(use, pins))
            length = net_length(routing, scale) if routing else 0.0
            total = totals[kind]
            total[0] += 1
            total[1] += length
            if length > total[2]:
                total[2], total[3] = length, name
        print(f"{path}")
        print(f"   {'class':<16}{'nets':>8}{'length (um)':>14}{'longest (um)':>14}  longest net")
        for kind, (count, length, longest, name) in totals.items():
            print(f"   {kind:<16}{count:>8,}{length:>14,.0f}{longest:>14.1f}  {name}")
        print(f"   {'total':<16}{sum(t[0] for t in totals.values()):>8,}{sum(t[1] for t in totals.values()):>14,.0f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
