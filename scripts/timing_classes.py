#!/usr/bin/env python3
"""Endpoint slack by path class, from the endpoint tables of a sign-off timing run."""

import argparse
import math
import re
import sys
from pathlib import Path

# CLASSES
# First match wins. Each rule sees the endpoint pin and the startpoint of its worst path.
MACRO = re.compile(r"\.u_macro/")
READ_REGISTER = re.compile(r"_bank(_\d+)?\.dout\[")
UNIT_ENABLE = re.compile(r"^core_active\$")
GATE_PIN = re.compile(r"/GATE$")
PORT = re.compile(r"^[a-z_]+(\[\d+\])?$")
FMA_STAGE = re.compile(r"^(.*\.u_(?:fma|adder|multiplier))\.")
OPERAND_REGISTER = re.compile(r"\.u_lane\.op_[a-z]+\[")

CLASSES = (
    "stream ports",
    "status ports",
    "scan ports",
    "reset ports",
    "SRAM reads",
    "SRAM inputs",
    "out of read registers",
    "unit enable",
    "gate enables, level 1",
    "gate enables, level 2",
    "reciprocal and pivot chain",
    "lane operand muxes",
    "FMA stages",
    "crossbar",
    "other logic",
)


def classify(endpoint, startpoint, gate_levels):
    for pin in (endpoint, startpoint):
        if PORT.match(pin):
            for prefix, name in (("s_axis", "stream ports"), ("m_axis", "stream ports"),
                                 ("status_", "status ports"), ("scan_", "scan ports"),
                                 ("core_rst", "reset ports"), ("fabric_rst", "reset ports")):
                if pin.startswith(prefix):
                    return name
            raise ValueError(f"port {pin} belongs to no class")
    if MACRO.search(startpoint):
        return "SRAM reads"
    if MACRO.search(endpoint):
        return "SRAM inputs"
    if READ_REGISTER.search(startpoint):
        return "out of read registers"
    if UNIT_ENABLE.match(startpoint):
        return "unit enable"
    if GATE_PIN.search(endpoint):
        instance = endpoint.rsplit("/", 1)[0]
        if instance not in gate_levels:
            raise ValueError(f"clock gate {instance} has no level in the gate table")
        return f"gate enables, level {min(gate_levels[instance], 2)}"
    if ".u_pivot_unit." in endpoint:
        return "reciprocal and pivot chain"
    if OPERAND_REGISTER.search(endpoint):
        return "lane operand muxes"
    if FMA_STAGE.match(endpoint):
        return "FMA stages"
    if ".u_operand_xbar." in endpoint or ".u_operand_xbar." in startpoint:
        return "crossbar"
    return "other logic"


# TABLES
def read_slacks(path, kinds):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unparsed slack line")
            _, _, kind, _, slack, endpoint, startpoint = fields
            if kind in kinds:
                rows.append((float(slack), endpoint, startpoint))
    if not rows:
        raise ValueError(f"{path}: no slack lines of kind {', '.join(kinds)}")
    return rows


def read_gate_levels(path):
    levels = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "gate":
                continue
            if len(fields) != 2 or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line")
            levels[fields[0].replace("\\", "")] = int(fields[1])
    if not levels:
        raise ValueError(f"{path}: no clock gates")
    return levels


def summarize(rows, gate_levels):
    table = {name: [0, 0, math.inf, 0.0, None] for name in CLASSES}
    for slack, endpoint, startpoint in rows:
        entry = table[classify(endpoint, startpoint, gate_levels)]
        entry[0] += 1
        if slack < 0:
            entry[1] += 1
            entry[3] += slack
        if slack < entry[2]:
            entry[2] = slack
            entry[4] = (endpoint, startpoint)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="endpoint table (sta.tsv) of one mode and corner")
    parser.add_argument("--gates", required=True, help="clock gate levels: instance and level a line")
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--worst", action="store_true", help="list the worst endpoint of each class")
    parser.add_argument("--pairs", help="write class, startpoint and endpoint of each class's worst path here")
    args = parser.parse_args()

    kinds = {"setup": ("setup", "output setup"), "hold": ("hold", "output hold")}[args.check]
    try:
        rows = read_slacks(args.table, kinds)
        gate_levels = read_gate_levels(args.gates)
        table = summarize(rows, gate_levels)
    except (OSError, ValueError) as error:
        print(f"timing_classes: {error}", file=sys.stderr)
        return 2

    print(f"{'class':28s} {'endpoints':>9s} {'failing':>8s} {'WNS':>8s} {'TNS':>9s}")
    for name in CLASSES:
        count, failing, worst, total, _ = table[name]
        if count == 0:
            print(f"{name:28s} {0:9d} {'':>8s} {'':>8s} {'':>9s}")
            continue
        print(f"{name:28s} {count:9d} {failing:8d} {worst:+8.3f} {total:+9.3f}")
    all_failing = sum(entry[1] for entry in table.values())
    wns = min(entry[2] for entry in table.values())
    tns = sum(entry[3] for entry in table.values())
    print(f"{'all':28s} {len(rows):9d} {all_failing:8d} {wns:+8.3f} {tns:+9.3f}")
    if args.pairs:
        with open(args.pairs, "w") as handle:
            for name in CLASSES:
                if table[name][4]:
                    endpoint, startpoint = table[name][4]
                    handle.write(f"{name}\t{startpoint}\t{endpoint}\n")
    if args.worst:
        print()
        for name in CLASSES:
            if table[name][4]:
                endpoint, startpoint = table[name][4]
                print(f"{name}: {table[name][2]:+.3f} {startpoint} -> {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
