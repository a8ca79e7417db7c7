#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the placed netlist and check where it comes out, and that
every SRAM macro's clock runs in each shift cycle.

Usage: scan_shift.py --macros N [--netlist 3_place.v] [--chains scan_chains.txt] [--design design.json]
                     [--top body_demod] [--out DIR]
Exits 1 when a chain is broken, differs from its list entry in length, comes out with other than the
inversions its cells give, when the netlist holds other than N macros of the design's SRAM masters, when a
macro's clock misses a shift cycle, or when an input cannot be read.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/results/asap7/body_demod/base/3_place.v"
CHAIN_LIST = ROOT / "build/flow/reports/asap7/body_demod/base/scan_chains.txt"
HARNESS = ROOT / "tests/scan/scan_shift_tb.sv"
SIMULATE = ROOT / "tools/simulate.sh"

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SCAN_GATE = re.compile(r"^AND2x")
MACRO_CLOCK = "clk"


class Unreadable(Exception):
    pass


def read_chain_list(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise Unreadable(f"{path}: no header 'chain clock length first last'")
    for line in lines[1:]:
        if not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise Unreadable(f"{path}: cannot read '{line}'")
        chains[int(words[0])] = {"clock": words[1], "length": int(words[2])}
    if not chains:
        raise Unreadable(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise Unreadable(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S)
    if not module:
        raise Unreadable(f"{path}: no module {top}")
    body = module.group(2)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")

    instances = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", body, flags=re.M | re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)", connections):
            pins[pin] = net.strip()
        instances[name.strip()] = {"master": master, "pins": pins}
    if not instances:
        raise Unreadable(f"{path}: module {top} has no instances")
    if re.search(r"^\s*assign\b", body, flags=re.M):
        raise Unreadable(f"{path}: assign statements are not followed by the chain trace")
    return ports, instances


def enable_nets(instances):
    """Nets that carry scan_en, true, through buffers and pairs of inverters."""
    repeaters = {}
    for name, cell in instances.items():
        if REPEATER.match(cell["master"]) and "A" in cell["pins"]:
            step = 1 if INVERTER.match(cell["master"]) else 0
            repeaters.setdefault(cell["pins"]["A"], []).append((cell["pins"].get("Y"), step))
    found, seen, pending = set(), set(), [("scan_en", 0)]
    while pending:
        net, inversions = pending.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        if inversions == 0:
            found.add(net)
        pending.extend((output, (inversions + step) % 2) for output, step in repeaters.get(net, []))
    return found


def trace_chains(instances, count):
    si_loads, repeaters = {}, {}
    enables = enable_nets(instances)
    for name, cell in instances.items():
        if SCAN_FLOP.match(cell["master"]) and "SI" in cell["pins"]:
            si_loads.setdefault(cell["pins"]["SI"], []).append(name)
        elif REPEATER.match(cell["master"]) and "A" in cell["pins"]:
            repeaters.setdefault(cell["pins"]["A"], []).append(name)
        elif SCAN_GATE.match(cell["master"]) and cell["pins"].get("B") in enables and "A" in cell["pins"]:
            # scan data gated by scan_en passes in shift mode
            repeaters.setdefault(cell["pins"]["A"], []).append(name)

    def reached(net):
        """Scan inputs and nets that a net reaches through buffers and inverters, with the inverters passed."""
        flops, nets, pending, seen = [], [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            flops.extend((flop, inversions) for flop in si_loads.get(current, []))
            nets.append((current, inversions))
            for cell in repeaters.get(current, []):
                step = 1 if INVERTER.match(instances[cell]["master"]) else 0
                pending.append((instances[cell]["pins"].get("Y"), inversions + step))
        return flops, nets

    chains, faults = {}, []
    for chain in range(count):
        net, inversions, flops = f"scan_in[{chain}]", 0, []
        while True:
            loads, nets = reached(net)
            ends = [step for item, step in nets if item == f"scan_out[{chain}]"]
            if len(loads) > 1:
                faults.append(f"chain {chain}: net {net} feeds {len(loads)} scan inputs")
                break
            if not loads:
                if not ends:
                    faults.append(f"chain {chain}: net {net} reaches neither a scan input nor scan_out[{chain}]")
                else:
                    inversions += ends[0]
                break
            flop, step = loads[0]
            if flop in flops:
                faults.append(f"chain {chain}: loops at {flop}")
                break
            flops.append(flop)
            inversions += step + 1
            net = instances[flop]["pins"].get("QN")
        chains[chain] = {"length": len(flops), "inverted": inversions % 2 == 1}
    return chains, faults


def find_macros(instances, design, expected):
    masters = set(design.get("macros", []))
    if bool(masters) != (expected > 0):
        raise Unreadable(f"the design lists SRAM masters {sorted(masters)}, and {expected} macros are expected")
    macros = sorted(name for name, cell in instances.items() if cell["master"] in masters)
    for name in macros:
        if MACRO_CLOCK not in instances[name]["pins"]:
            raise Unreadable(f"the macro {name} has no {MACRO_CLOCK} pin connected")
    return macros


def write_macros(macros, folder):
    # an escaped name ends at white space, so the reference keeps a space before the pin
    lines = []
    for index, name in enumerate(macros):
        instance = f"{name} " if name.startswith("\\") else name
        lines.append(f"  assign macro_clock[{index}] = dut.{instance}.{MACRO_CLOCK};\n")
    path = folder / "scan_shift_macros.svh"
    path.write_text("".join(lines))
    return path


def write_dut(ports, design, top, count, folder):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"]] + design.get("more_resets", [])}
    if not clocks & set(ports):
        raise Unreadable(f"the netlist has none of the clock ports {', '.join(sorted(clocks))}")
    for name in ("scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in ports:
            raise Unreadable(f"the netlist has no port {name}")
    width = ports["scan_in"][1]
    if width != f"[{count - 1}:0]" and not (count == 1 and not width):
        raise Unreadable(f"scan_in is {width or 'one bit'} wide, for {count} chains")

    connections = []
    for name, (direction, _) in ports.items():
        if name in clocks:
            value = "clock"
        elif name in resets:
            value = "1'b1" if resets[name] == "low" else "1'b0"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    path = folder / "scan_shift_dut.svh"
    path.write_text(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    return path


def compare(lines, count):
    """For each chain, every (delay, inverted) at which scan_out repeats scan_in."""
    inputs = ["".join(line[0][count - 1 - chain] for line in lines) for chain in range(count)]
    outputs = ["".join(line[1][count - 1 - chain] for line in lines) for chain in range(count)]
    flip = str.maketrans("01", "10")
    matches = {}
    for chain in range(count):
        stream_in, stream_out = inputs[chain], outputs[chain]
        found = []
        # at least 32 bits must be compared, so that a match is no accident
        for delay in range(len(lines) - 32):
            tail = stream_out[delay:]
            if tail == stream_in[: len(tail)]:
                found.append((delay, False))
            elif tail == stream_in[: len(tail)].translate(flip):
                found.append((delay, True))
        matches[chain] = found
    return matches


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the placed netlist")
    parser.add_argument("--netlist", default=str(PLACED))
    parser.add_argument("--chains", default=str(CHAIN_LIST))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--macros", type=int, required=True, help="SRAM macros in the netlist")
    parser.add_argument("--top", default="body_demod")
    parser.add_argument("--out", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--extra", type=int, default=64, help="cycles beyond the longest chain")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    try:
        listed = read_chain_list(arguments.chains)
        design = json.loads(Path(arguments.design).read_text())
        ports, instances = read_netlist(arguments.netlist, arguments.top)
        traced, faults = trace_chains(instances, len(listed))
        macros = find_macros(instances, design, arguments.macros)
        models = cell_models.model_files({cell["master"] for cell in instances.values()}, folder)
        for master in sorted({instances[name]["master"] for name in macros}):
            if cell_models.MODELS / f"{master}.sv" not in models:
                raise Unreadable(f"no model {cell_models.MODELS / master}.sv for the SRAM {master}")
        write_dut(ports, design, arguments.top, len(listed), folder)
        write_macros(macros, folder)
    except (OSError, Unreadable, cell_models.Unreadable, ValueError, KeyError) as error:
        print(f"scan_shift: cannot read: {error}")
        return 1

    for chain, entry in listed.items():
        if traced[chain]["length"] != entry["length"]:
            faults.append(f"chain {chain}: {traced[chain]['length']} flops in the netlist, {entry['length']} in the list")

    cycles = max(entry["length"] for entry in listed.values()) + arguments.extra
    files = [str(path) for path in models] + [str(Path(arguments.netlist).resolve()), str(HARNESS)]
    file_list = folder / "files.f"
    defines = f"+define+SCAN_CHAINS={len(listed)}\n+define+SCAN_MACROS={len(macros)}\n"
    file_list.write_text(f"+incdir+{folder.resolve()}\n{defines}" + "\n".join(files) + "\n")

    log = folder / "simulation.log"
    start = time.monotonic()
    result = subprocess.run([str(SIMULATE), "--gates", "--threads", str(arguments.threads), "--timeout", "1800",
                             "scan_shift_tb", str(file_list), str(log), f"+cycles={cycles}"])
    seconds = time.monotonic() - start
    text = log.read_text() if log.exists() else ""
    lines = [tuple(line.split()[1:3]) for line in text.splitlines() if re.match(r"SHIFT [01xz]+ [01xz]+$", line)]
    print(f"scan_shift_cells {len(instances)}")
    print(f"scan_shift_cycles {cycles}")
    print(f"scan_shift_seconds {seconds:.1f}")
    if result.returncode != 0 or "SHIFT DONE" not in text or len(lines) != cycles:
        print(f"FAIL the simulation ended with exit {result.returncode} after {len(lines)} of {cycles} cycles; see {log}")
        return 1
    if any(len(line[0]) != len(listed) or len(line[1]) != len(listed) for line in lines):
        print(f"FAIL the harness printed lines of another width than {len(listed)} chains; see {log}")
        return 1

    matches = compare(lines, len(listed))
    for chain, entry in listed.items():
        length, inverted = traced[chain]["length"], traced[chain]["inverted"]
        found = matches[chain]
        polarity = "inverted" if inverted else "true"
        if found == [(length, inverted)]:
            print(f"scan_shift_chain_{chain} {length} cycles, {polarity}, {entry['clock']}")
        elif not found:
            faults.append(f"chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}] ({length} flops expected)")
        else:
            seen = ", ".join(f"{delay} cycles {'inverted' if flip else 'true'}" for delay, flip in found[:3])
            faults.append(f"chain {chain}: scan_out[{chain}] repeats scan_in[{chain}] after {seen}, "
                          f"not exactly {length} cycles {polarity}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"scan_shift_chains_passed {len(listed) - len({f.split(':')[0] for f in faults})} of {len(listed)}")

    # macro clocks
    counts = {int(index): (int(running), int(rises))
              for index, running, rises in re.findall(r"^MACRO (\d+) (\d+) (\d+)$", text, flags=re.M)}
    masters = ", ".join(sorted({instances[name]["master"] for name in macros})) or "none"
    print(f"scan_shift_macros {len(macros)} found ({masters}), {arguments.macros} expected")
    stopped = []
    if len(macros) != arguments.macros:
        stopped.append(f"SRAM macros: {len(macros)} in the netlist, {arguments.macros} expected")
    for index, name in enumerate(macros):
        shown = name.lstrip("\\")
        if index not in counts:
            stopped.append(f"macro {shown}: no clock count from the harness; see {log}")
            continue
        running, rises = counts[index]
        if running != cycles or rises != cycles:
            stopped.append(f"macro {shown}: {MACRO_CLOCK} rose once in {running} of {cycles} shift cycles, "
                           f"{rises} rising edges in all")
    for fault in stopped:
        print(f"FAIL {fault}")
    clocked = sum(1 for index in range(len(macros)) if counts.get(index) == (cycles, cycles))
    print(f"scan_shift_macro_clocks {clocked} of {len(macros)} running")
    return 1 if faults or stopped else 0


if __name__ == "__main__":
    sys.exit(main())
