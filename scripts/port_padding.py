#!/usr/bin/env python3
"""Hold buffers behind each bit of an input bus in a layout netlist, through its input buffer.

Usage: port_padding.py NETLIST.v PORT [WIDTH]   (default PORT thru_in_data, WIDTH 288)
Prints the total and how many bits carry each number of buffers. Exits 2 on a netlist it cannot read.
"""

import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) not in (2, 3, 4):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    port = sys.argv[2] if len(sys.argv) > 2 else "thru_in_data"
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 288
    try:
        text = Path(sys.argv[1]).read_text()
    except OSError as error:
        print(f"port_padding: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 2

    loads, output = {}, {}
    for master, name, body in CELL.findall(text):
        for pin, net in PIN.findall(body):
            net = net.strip()
            if pin in ("Y", "Q", "QN"):
                output[name] = net
            else:
                loads.setdefault(net, []).append(name)

    # the flow names its port buffers input* and its hold padding hold*
    per_bit = Counter()
    for bit in range(width):
        count, pending, seen = 0, [f"{port}[{bit}]"], set()
        if pending[0] not in loads:
            print(f"port_padding: no net {pending[0]} in {sys.argv[1]}", file=sys.stderr)
            return 2
        while pending:
            for cell in loads.get(pending.pop(), []):
                if re.match(r"(hold|input)\d+$", cell) and cell not in seen:
                    seen.add(cell)
                    count += cell.startswith("hold")
                    pending.append(output.get(cell))
        per_bit[count] += 1
    print(f"{port}: {sum(n * bits for n, bits in per_bit.items())} hold buffers on {width} bits; "
          + ", ".join(f"{bits} bits with {n}" for n, bits in sorted(per_bit.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
