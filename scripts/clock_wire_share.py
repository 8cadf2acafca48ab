#!/usr/bin/env python3
"""Routed clock wire length by layer, from the NETS section of a DEF."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(text, units):
    lengths = defaultdict(float)
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        previous = None
        for x, y in POINT.findall(part):
            if previous is None:
                previous = (float(x), float(y))
                continue
            px, py = previous
            nx = px if x == "*" else float(x)
            ny = py if y == "*" else float(y)
            lengths[layer] += (abs(nx - px) + abs(ny - py)) / units
            previous = (nx, ny)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not nets:
        sys.exit("clock wire share: no UNITS or NETS section in the DEF")
    units = float(units.group(1))
    totals = defaultdict(float)
    clock_nets = 0
    for net in nets.group(1).split("\n    - ")[1:]:
        if "+ USE CLOCK" not in net:
            continue
        clock_nets += 1
        for layer, length in segments(net, units).items():
            totals[layer] += length
    total = sum(totals.values())
    if clock_nets == 0 or total == 0:
        sys.exit("clock wire share: no routed clock net in the DEF")
    print(f"{clock_nets} clock nets, {total:,.0f} um of wire")
    for layer in sorted(totals):
        print(f"{layer:10s} {totals[layer]:12,.0f} um  {totals[layer] / total:6.3f}")


if __name__ == "__main__":
    main()
