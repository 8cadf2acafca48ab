#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time

import numpy

from check_floorplan import (FILL_MASTER, TIE_MASTERS, InputError, cell_centre, clock_buffers, find_spares, read_def,
                             read_lef, setup_lefs)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE_TYPES = ["sg13g2_sdfrbpq_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_2", "sg13g2_buf_8",
               "sg13g2_antennanp"]


def logic_cells(design, masters, spares):
    skipped = clock_buffers(design, masters) | set(spares)
    cells = []
    for name, (master, x, *_) in design["components"].items():
        data = masters[master]
        if name in skipped or master in TIE_MASTERS or FILL_MASTER.match(master) or data["class"] in (
                "BLOCK", "CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
            continue
        if not any(direction in ("INPUT", "OUTPUT") for direction in data["pins"].values()):
            continue
        if x is None:
            raise InputError(f"logic cell {name} is not placed")
        cells.append(name)
    return cells, len(skipped) - len(spares)


def nearest(points, targets):
    """Manhattan distance from every point to its nearest target, by a bucket search over the targets."""
    low = numpy.minimum(points.min(axis=0), targets.min(axis=0))
    high = numpy.maximum(points.max(axis=0), targets.max(axis=0))
    span = numpy.maximum(high - low, 1.0)
    size = max(math.sqrt(span[0] * span[1] / len(targets)), 1.0)
    shape = (int(span[0] // size) + 1, int(span[1] // size) + 1)

    def buckets(xy):
        index = ((xy - low) // size).astype(numpy.int64)
        return index[:, 0], index[:, 1]

    target_x, target_y = buckets(targets)
    order = numpy.lexsort((target_y, target_x))
    targets = targets[order]
    keys = target_x[order] * shape[1] + target_y[order]
    starts = numpy.searchsorted(keys, numpy.arange(shape[0] * shape[1] + 1))

    point_x, point_y = buckets(points)
    point_keys = point_x * shape[1] + point_y
    result = numpy.empty(len(points))
    point_order = numpy.argsort(point_keys, kind="stable")
    unique, first = numpy.unique(point_keys[point_order], return_index=True)
    bounds = list(first) + [len(points)]
    for number, key in enumerate(unique):
        members = point_order[bounds[number]:bounds[number + 1]]
        column, row = divmod(int(key), shape[1])
        group = points[members]
        reach = 1
        while True:
            # Every target outside the searched block is at least reach buckets away
            low_row, high_row = max(row - reach, 0), min(row + reach, shape[1] - 1)
            pieces = [targets[starts[x * shape[1] + low_row]:starts[x * shape[1] + high_row + 1]]
                      for x in range(max(column - reach, 0), min(column + reach, shape[0] - 1) + 1)]
            found = numpy.concatenate(pieces)
            whole = reach >= max(shape)
            if len(found):
                distance = numpy.abs(group[:, None, :] - found[None, :, :]).sum(axis=2).min(axis=1)
                if whole or distance.max() <= reach * size:
                    break
            reach *= 2
        result[members] = distance
    return result


def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to the nearest spare of each type.")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--setup", default=os.path.join(ROOT, "build/tech/setup.tcl"), help="technology set-up")
    parser.add_argument("--limit-um", type=float, required=True, help="largest distance allowed, cell centres")
    parser.add_argument("--types", nargs="+", default=SPARE_TYPES, help="spare masters that must be in reach")
    parser.add_argument("--room-um", type=float, help="radius in which a fix's cells must be found")
    parser.add_argument("--room-flops", type=int, default=0, help="spare flops needed within the radius")
    parser.add_argument("--room-gates", type=int, default=0,
                        help="spare gates, inverters and buffers needed within the radius")
    arguments = parser.parse_args()

    _, _, masters, _ = read_lef(setup_lefs(arguments.setup))
    design = read_def(arguments.def_file, wiring=False)
    spares = find_spares(design, masters)
    cells, tree = logic_cells(design, masters, spares)
    if not cells:
        raise InputError("no logic cells")
    started = time.monotonic()
    points = numpy.array([cell_centre(design, masters, name) for name in cells])
    modules = {re.sub(r"_[a-z0-9]+_\d+$", "", name) for name in spares if name.startswith("spare_")}
    print(f"{len(cells)} logic cells ({tree} clock buffers left out), {len(spares)} spares by their connections, "
          f"{len(modules)} modules by name")

    passed = failed = 0
    print(f"{'type':<20} {'spares':>6} {'largest_um':>10} {'p95_um':>8}  farthest cell")
    for master in arguments.types:
        placed = [cell_centre(design, masters, name) for name, spare in spares.items() if spare == master]
        if not placed:
            print(f"{master:<20} {0:>6} {'-':>10} {'-':>8}  -  FAIL no spare of this type")
            failed += 1
            continue
        distance = nearest(points, numpy.array(placed))
        worst = int(distance.argmax())
        good = distance[worst] <= arguments.limit_um
        print(f"{master:<20} {len(placed):>6} {distance[worst]:>10.1f} {numpy.percentile(distance, 95):>8.1f}  "
              f"{cells[worst]} at ({points[worst][0]:.1f}, {points[worst][1]:.1f})  {'PASS' if good else 'FAIL'}")
        passed += good
        failed += not good
    if arguments.room_um:
        # The fewest spares that any logic cell has within the radius
        flops = numpy.array([cell_centre(design, masters, name) for name, spare in spares.items()
                             if spare == SPARE_TYPES[0]])
        gates = numpy.array([cell_centre(design, masters, name) for name, spare in spares.items()
                             if spare in SPARE_TYPES[1:-1]])
        for label, targets, needed in (("flops", flops, arguments.room_flops), ("gates", gates, arguments.room_gates)):
            fewest = None
            for start in range(0, len(points), 4000):
                chunk = points[start:start + 4000]
                count = (numpy.abs(chunk[:, None, :] - targets[None, :, :]).sum(axis=2) <= arguments.room_um).sum(axis=1)
                low = int(count.argmin())
                if fewest is None or count[low] < fewest[0]:
                    fewest = (int(count[low]), cells[start + low], chunk[low])
            good = fewest[0] >= needed
            print(f"room within {arguments.room_um:.0f} um: at least {fewest[0]} spare {label} (needed {needed}), "
                  f"fewest at {fewest[1]} ({fewest[2][0]:.1f}, {fewest[2][1]:.1f})  {'PASS' if good else 'FAIL'}")
            passed += good
            failed += not good
    others = sorted({master for master in spares.values()} - set(arguments.types))
    if others:
        print(f"spares of other types, not measured: {others}")
    print(f"limit {arguments.limit_um} um, search in {time.monotonic() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
