#!/usr/bin/env python3
"""Clock and data parts of each class's worst path, from the clock-expanded reports of class_paths.tcl."""

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
EDGE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
LINE_VALUE = re.compile(r"^\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s+(clock reconvergence pessimism|clock uncertainty|library setup time|library hold time|clock gating setup time|clock gating hold time|data arrival time)")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")


def split_path(lines):
    """Launch and capture clock arrivals, clock levels, CRPR, data delay and slack of one path."""
    edges = [index for index, line in enumerate(lines) if EDGE.match(line)]
    arrival_end = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
    if len(edges) < 2 or arrival_end is None:
        raise ValueError("path without two clock edges and a data arrival")
    launch_part = lines[edges[0]:arrival_end]
    capture_part = lines[edges[1]:]
    launch_edge = float(EDGE.match(lines[edges[0]]).group(2))
    capture_edge = float(EDGE.match(lines[edges[1]]).group(2))

    def clock_points(part):
        points = []
        for line in part:
            match = POINT.match(line)
            if match:
                points.append((float(match.group(2)), match.group(3), match.group(4)))
        return points

    launch_points = clock_points(launch_part)
    capture_points = clock_points(capture_part)
    if not launch_points or not capture_points:
        raise ValueError("path without points")

    # The launch clock ends at the first point after the last clock cell's output
    launch_clock = None
    levels_launch = 0
    for position, (time, pin, cell) in enumerate(launch_points):
        if CLOCK_CELL.match(cell) and pin.endswith(("/X", "/Y", "/GCLK")):
            levels_launch += 1
            continue
        if pin.endswith(("/CLK", "/A_CLK")) or pin == "core_clk" or pin == "fabric_clk":
            launch_clock = time
            if pin.endswith(("/CLK", "/A_CLK")):
                break
    startpoint_time = launch_clock if launch_clock is not None else launch_edge
    data_arrival = None
    values = {}
    slack = None
    for line in lines:
        match = LINE_VALUE.match(line)
        if match:
            values.setdefault(match.group(3), float(match.group(1)))
            if match.group(3) == "data arrival time" and data_arrival is None:
                data_arrival = float(match.group(2) or match.group(1))
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    capture_clock = None
    levels_capture = 0
    for time, pin, cell in capture_points:
        if CLOCK_CELL.match(cell) and pin.endswith(("/X", "/Y", "/GCLK")) and capture_clock is None:
            levels_capture += 1
        if pin.endswith(("/CLK", "/A_CLK")) and not CLOCK_CELL.match(cell):
            capture_clock = time
            break
        if pin.endswith("/CLK") and CLOCK_CELL.match(cell) and cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            capture_clock = time
    if data_arrival is None or slack is None:
        raise ValueError("path without data arrival or slack")
    return {
        "launch": startpoint_time - launch_edge,
        "capture": (capture_clock - capture_edge) if capture_clock is not None else 0.0,
        "levels": (levels_launch, levels_capture),
        "crpr": values.get("clock reconvergence pessimism", 0.0),
        "data": data_arrival - startpoint_time,
        "slack": slack,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="output of class_paths.tcl")
    args = parser.parse_args()
    try:
        text = open(args.report).read().splitlines()
    except OSError as error:
        print(f"path_split: {error}", file=sys.stderr)
        return 2
    blocks = []
    for line in text:
        if line.startswith("CLASS "):
            blocks.append((line[6:], []))
        elif blocks:
            blocks[-1][1].append(line)
    if not blocks:
        print(f"path_split: {args.report} has no CLASS lines", file=sys.stderr)
        return 2
    print(f"{'class':28s} {'launch':>7s} {'capture':>8s} {'skew':>6s} {'CRPR':>6s} {'levels':>7s} {'data':>6s} {'slack':>7s}")
    status = 0
    for name, lines in blocks:
        try:
            part = split_path(lines)
        except ValueError as error:
            print(f"{name:28s} unparsed: {error}")
            status = 2
            continue
        skew = part["capture"] - part["launch"]
        levels = f"{part['levels'][0]}/{part['levels'][1]}"
        print(f"{name:28s} {part['launch']:7.3f} {part['capture']:8.3f} {skew:+6.3f} {part['crpr']:6.3f} "
              f"{levels:>7s} {part['data']:6.3f} {part['slack']:+7.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
