#!/usr/bin/env python3
"""Simulation models for a netlist: the kit's RVT cell models, the model tb/NAME.sv of each SRAM master that the
netlist instantiates, and LVT and SLVT cells as modules that hold the RVT cell of the same function.

Usage: cell_models.py NETLIST.v FOLDER
Writes FOLDER/cell_flavours.v and prints every model file, one path a line.
"""

import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODELS = ROOT / "tb"
SRAM = re.compile(r"^fakeram\w*$")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(L|SL)$")


class Unreadable(Exception):
    pass


def kit_files():
    files = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise Unreadable(f"no cell models in {CELL_MODELS}")
    return files + [CELL_MODELS / "empty.v"]


def write_flavours(masters, folder):
    wanted = sorted({master for master in masters if FLAVOUR.match(master)})
    ports_of = {}
    for path in kit_files():
        for name, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), flags=re.M | re.S):
            ports = []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
                ports += [(direction, port.strip()) for port in names.split(",")]
            ports_of[name] = ports
    lines = []
    for master in wanted:
        base = FLAVOUR.match(master).group(1) + "_R"
        if base not in ports_of:
            raise Unreadable(f"the kit's models have no {base} for {master}")
        ports = ports_of[base]
        lines.append(f"module {master} ({', '.join(port for _, port in ports)});")
        lines += [f"  {direction} {port};" for direction, port in ports]
        lines.append(f"  {base} flavour ({', '.join(f'.{port}({port})' for _, port in ports)});")
        lines.append("endmodule")
        lines.append("")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "cell_flavours.v"
    path.write_text("\n".join(lines))
    return path


def sram_models(masters):
    models = []
    for master in sorted(master for master in masters if SRAM.match(master)):
        model = MODELS / f"{master}.sv"
        if not model.is_file():
            raise Unreadable(f"no model {model} for the SRAM {master}")
        models.append(model)
    return models


def model_files(masters, folder):
    return kit_files() + sram_models(masters) + [write_flavours(masters, folder)]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    try:
        text = Path(sys.argv[1]).read_text()
        masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, flags=re.M))
        if not masters:
            raise Unreadable(f"{sys.argv[1]}: no cells")
        masters |= set(re.findall(r"^\s*(fakeram\w*)\s", text, flags=re.M))
        files = model_files(masters, Path(sys.argv[2]))
    except (OSError, Unreadable) as error:
        print(f"cell_models: cannot read: {error}", file=sys.stderr)
        return 1
    for path in files:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
