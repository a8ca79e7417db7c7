#!/usr/bin/env python3
"""Setup slack by design group from flow/group_report.tcl's endpoint list.

Usage: group_summary.py ENDPOINTS.tsv [--period PS] [--against PS]

For each group: the endpoints below 0, the worst slack and its path. With --against, slack is also given as it
would be at that period (the same paths, the period's difference added), for endpoints below that bound.
Every line of the input must parse and every endpoint must fall into a group.
"""
import argparse
import re
import sys

# first match wins; a rule tests the endpoint, or the startpoint where it says so
GROUPS = [
    ("SRAM clock-gate enables", "end", r"sram[./](half\[\d+\][./])?gate[./]gate/ENA$"),
    ("clock-gate enables, RTL gates", "end", r"(^|[./])gate(\.gate)?/ENA$"),
    ("clock-gate enables, inferred gates", "end", r"clockgate\$_?\d+/ENA$"),
    ("row engine", "end", r"g_row_engine"),
    ("column engine and twiddle products", "end", r"g_column_engine"),
    ("sequencer", "end", r"core[./]operands[./]address"),
    ("operand-file read", "start", r"core[./]operands[./](address|live)"),
    ("operand-file read", "end", r"core[./]lanes[./](vector|lane_value|lane_tag)"),
    ("transpose and rounding", "end", r"core[./]lanes[./](g_transpose_bank|g_round|held|column_value|previous|shared|first|b_key|b_column|a_tag|slot_key|control_tag|bank_entry)"),
    ("SRAM read and select", "start", r"core[./]memory[./]g_bank\S*[./](macro/rd_out|read_half)"),
    ("SRAM read and crossbar", "start", r"core[./]memory[./](g_bank|bank)\S*/(Q|dout|rd_out)"),
    ("SRAM read and crossbar", "end", r"core[./](memory|operands)"),
    ("through bus", "end", r"^(thru[./]|thru_out)"),
    ("stream ports", "end", r"^(loader|unloader)[./]|^(smp|chv|car|si)_"),
    ("SI unit", "end", r"^si[./]"),
    ("sequencer", "end", r"core[./]sequencer"),
    ("other core lanes", "end", r"core[./]lanes"),
    ("status counters", "end", r"^\w+_count\["),
    ("APB registers and crossings", "end", r"^(registers|status_crossing|control_crossing|apb_reset|core_reset)[./]|^apb_"),
    ("scan chain outputs and spare flops", "end", r"^scan_out\[|^spare_"),
]


def classify(start, end):
    for name, side, pattern in GROUPS:
        if re.search(pattern, end if side == "end" else start):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--period", type=float, default=826.72)
    parser.add_argument("--against", type=float)
    args = parser.parse_args()
    groups = {}
    unmatched = []
    declared = None
    rows = 0
    with open(args.endpoints) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# endpoints "):
                declared = int(line.split()[2])
                continue
            if line.startswith("#") or not line:
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                print(f"line {number} does not parse: {line}")
                return 1
            slack, start, end = float(fields[0]), fields[1], fields[2]
            rows += 1
            group = classify(start, end)
            if group is None:
                unmatched.append(end)
                continue
            entry = groups.setdefault(group, {"failing": 0, "worst": None, "path": "", "against": 0})
            if slack < 0:
                entry["failing"] += 1
            if args.against is not None and slack + (args.against - args.period) < 0:
                entry["against"] += 1
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"] = slack
                entry["path"] = f"{start} -> {end}"
    if declared is None or declared != rows:
        print(f"endpoint count missing or unequal: {declared} declared, {rows} read")
        return 1
    if unmatched:
        print(f"{len(unmatched)} endpoints in no group, first {unmatched[0]}")
        return 1
    against = f"  fail@{args.against:.2f}" if args.against is not None else ""
    print(f"  worst  failing{against}  group; worst path (period {args.period:.2f} ps)")
    order = [name for name, _, _ in GROUPS]
    for name in sorted(groups, key=lambda group: groups[group]["worst"]):
        entry = groups[name]
        extra = f"  {entry['against']:>10}" if args.against is not None else ""
        print(f"{entry['worst']:7.1f}  {entry['failing']:>7}{extra}  {name}; {entry['path']}")
    for name in dict.fromkeys(order):
        if name not in groups:
            print(f"      -        0  {name}; no endpoint below the report's bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
