#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# TARGETS
OUTLINE_FIXED = True           # since RTL freeze
DIE_UM = (3538.08, 2358.72)
UTILIZATION = (60.5, 63.5) if OUTLINE_FIXED else (55.0, 70.0)
ASPECT = 1.5
KEEPOUT_UM = 300.0
CHAINS = 16
TOP_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopVia2", "TopMetal2"}
MACRO_ROWS = [
    ("north", "N", ["u_factor_bank_0", "u_factor_bank_1", "u_factor_bank_2"]),
    ("upper centre", "FS", ["u_factor_bank_3", "u_const_bank_0", "u_const_bank_1"]),
    ("lower centre", "N", ["u_factor_bank_4", "u_sched_bank", "u_index_bank"]),
    ("south", "FS", ["u_factor_bank_5", "u_factor_bank_6", "u_factor_bank_7"]),
]
NARROW_MACROS = ["u_rhs_bank", "u_sol_bank"]
FIRST_STAGE_NAME = re.compile(r"capture|stages(_reg)?\\?\[0\\?\]")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
SCAN_MASTER = re.compile(r"^sg13g2_sdf")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_FLOP_INPUTS = ("D", "SCD", "SCE")
ADDED_HEADER = ["instance", "master", "x_um", "y_um"]


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    layers = []
    vias = {}
    masters = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        master = layer = via = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and via is None and len(words) == 2:
                layer = words[1]
                layers.append(layer)
            elif words[0] == "VIA" and master is None and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and via is not None:
                vias[via].add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
                via = layer = None
            elif words[0] == "MACRO":
                master = {"pins": {}, "class": None, "size": None}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and master["class"] is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif master is not None and pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return [name for name in layers if name not in ("OVERLAP",)], vias, masters


def setup_lefs(setup):
    script = f"source {{{setup}}}\nputs $tech_lef\nputs $cell_lef\nputs [join $macro_lefs \\n]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read {setup}: {error}")
    paths = result.stdout.split()
    if result.returncode != 0 or len(paths) < 3:
        raise InputError(f"cannot read {setup}: {result.stderr.strip()}")
    return paths


# DEF
def statements(lines, start, end_word):
    statement = []
    for number in range(start, len(lines)):
        words = lines[number].split()
        if words[:2] == ["END", end_word]:
            return number
        statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement
            statement = []
    raise InputError(f"section {end_word} has no end")


def read_def(path, wiring=True):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "net_of": {}, "rows": [], "blockages": [],
              "special": [], "signal_layers": defaultdict(int), "vias": {}}
    seen = set()
    number = 0
    while number < len(lines):
        words = lines[number].split()
        number += 1
        if not words:
            continue
        keyword = words[0]
        if keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
        elif keyword == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            seen.add(keyword)
            if keyword == "NETS" and not wiring:
                number = read_connections(design, lines, number)
            elif keyword != "SPECIALNETS" or wiring:
                parse = globals()["parse_" + keyword.lower()]
                for statement in statements(lines, number, keyword):
                    parse(design, statement)
            while lines[number].split()[:2] != ["END", keyword]:
                number += 1
    missing = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - seen
    if missing or "die" not in design or "units" not in design or not design["rows"]:
        raise InputError(f"{path}: missing {sorted(missing) or 'DIEAREA, UNITS or ROW'}")
    return design


def parse_components(design, words):
    if words[0] != "-" or "+" not in words:
        raise InputError("component: " + " ".join(words))
    name, master = words[1], words[2]
    # The placement can follow other attributes (+ SOURCE DIST + PLACED ...)
    status = [index for index, word in enumerate(words[3:], 3)
              if word in ("PLACED", "FIXED", "FIRM") and words[index - 1] == "+"]
    if status:
        at = status[0] + 1
        design["components"][name] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])
    else:
        design["components"][name] = (master, None, None, None)


def parse_pins(design, words):
    name = words[1]
    net = words[words.index("NET") + 1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    rects = []
    layer = None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
            x0, y0, x1, y1 = (int(words[index + k]) for k in (3, 4, 7, 8))
            rects.append([layer, x0, y0, x1, y1])
        elif word in ("PLACED", "FIXED") and words[index - 1] == "+":
            dx, dy = int(words[index + 2]), int(words[index + 3])
            for rect in rects:
                rect[1:] = [rect[1] + dx, rect[2] + dy, rect[3] + dx, rect[4] + dy]
            design["pins"].setdefault(name, {"net": net, "use": use, "rects": []})["rects"].extend(rects)
            rects = []
    if name not in design["pins"]:
        raise InputError(f"pin {name} is not placed")


def parse_nets(design, words):
    name = words[1]
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        component, pin = words[index + 1], words[index + 2]
        if component == "PIN":
            pin = pin.replace("\\", "")
        members.append((component, pin))
        design["net_of"][(component, pin)] = name
        index += 4
    design["nets"][name] = members
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            design["signal_layers"][words[index + 1]] += 1


def read_connections(design, lines, start):
    # Connections only: the wiring that follows them is skipped line by line
    name = None
    members = []
    for number in range(start, len(lines)):
        line = lines[number].lstrip()
        if line.startswith("END NETS"):
            return number
        if line.startswith("- "):
            words = line.split()
            name = words[1]
            members = design["nets"][name] = []
            words = words[2:]
        elif name is None:
            continue
        else:
            words = line.split()
        index = 0
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            component, pin = words[index + 1], words[index + 2]
            if component == "PIN":
                pin = pin.replace("\\", "")
            members.append((component, pin))
            design["net_of"][(component, pin)] = name
            index += 4
        if index < len(words):
            name = None
    raise InputError("section NETS has no end")


def parse_specialnets(design, words):
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            layer, width = words[index + 1], int(words[index + 2])
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] not in ("NEW", ";", "+") or \
                    (cursor < len(words) and words[cursor] == "+" and words[cursor + 1] == "SHAPE"):
                if words[cursor] == "(":
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if words[cursor + 1] == "*" else int(words[cursor + 1])
                    y = previous[1] if words[cursor + 2] == "*" else int(words[cursor + 2])
                    points.append((x, y))
                    cursor += 4 if words[cursor + 3] == ")" else 5
                elif words[cursor] == "+":
                    cursor += 3
                else:
                    design["special"].append(("via", words[cursor], points[-1], 0))
                    cursor += 1
            if width > 0 and len(points) >= 2:
                design["special"].append(("wire", layer, points[0], points[1], width))
            index = cursor
        else:
            index += 1


def parse_blockages(design, words):
    if words[1] == "LAYER":
        design["blockages"].append((words[2], *(int(words[i]) for i in (5, 6, 9, 10))))
    elif words[1] == "PLACEMENT":
        design["blockages"].append(("PLACEMENT", *(int(words[i]) for i in (4, 5, 8, 9))))


def parse_vias(design, words):
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
    design["vias"][words[1]] = layers


# SPARES
def tie_nets(design, masters):
    nets = set()
    components = design["components"]
    for net, members in design["nets"].items():
        drivers = ["PIN" if component == "PIN" else components[component][0] for component, pin in members
                   if component == "PIN" or masters[components[component][0]]["pins"].get(pin) == "OUTPUT"]
        if drivers and all(master in TIE_MASTERS for master in drivers):
            nets.add(net)
    return nets


def cell_centre(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / design["units"] + width / 2, y / design["units"] + height / 2


def find_spares(design, masters):
    """Spare cells by their connections: inputs tied off or open, outputs open."""
    ties = tie_nets(design, masters)
    net_of = design["net_of"]
    spares = {}
    for name, (master, *_) in design["components"].items():
        data = masters[master]
        if master in TIE_MASTERS or data["class"] == "BLOCK" or FILL_MASTER.match(master) \
                or data["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        inputs = [pin for pin, direction in data["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in data["pins"].items() if direction == "OUTPUT"]
        if not inputs and not outputs:
            continue
        # A spare flop keeps its clock and reset, so only its data and scan inputs are looked at
        if SCAN_MASTER.match(master):
            inputs = SPARE_FLOP_INPUTS
        if all(net_of.get((name, pin)) in ties or (name, pin) not in net_of for pin in inputs) \
                and not any((name, pin) in net_of for pin in outputs):
            spares[name] = master
    return spares


# CHECKS
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_macro(design, masters, name):
    pattern = re.compile(r"(^|[^A-Za-z0-9_])" + name + r"([^A-Za-z0-9_]|$)")
    found = [(component, data) for component, data in design["components"].items()
             if pattern.search(component) and masters[data[0]]["class"] == "BLOCK"]
    if len(found) != 1:
        raise InputError(f"{len(found)} macros match {name}")
    component, (master, x, y, orient) = found[0]
    width, height = (round(value * design["units"]) for value in masters[master]["size"])
    return {"name": component, "orient": orient, "box": (x, y, x + width, y + height)}


def read_added(path, masters):
    cells = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    while lines and lines[0].startswith("#"):
        lines.pop(0)
    if not lines or lines[0].split("\t") != ADDED_HEADER:
        raise InputError(f"{path}: header {lines[0] if lines else ''!r}, expected {' '.join(ADDED_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or not fields[0]:
                raise ValueError
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
        if fields[1] not in masters:
            raise InputError(f"{path}:{number}: master {fields[1]} is in no LEF")
        cells.append((fields[0], fields[1], x, y))
    if not cells:
        raise InputError(f"{path}: no cells listed")
    return cells


def check_added(report, design, placed, added):
    units = design["units"]
    faults = []
    seen = set()
    for name, master, x, y in added:
        layout = design["components"].get(name)
        if name in seen:
            faults.append(f"{name} listed twice")
        elif name in placed["components"]:
            faults.append(f"{name} was placed already")
        elif layout is None or layout[0] != master:
            faults.append(f"{name} ({master}) not in the layout")
        elif layout[1] is None or abs(layout[1] - x * units) > 5 or abs(layout[2] - y * units) > 5:
            faults.append(f"{name} listed at ({x}, {y}), placed at {layout[1:3]}")
        seen.add(name)
    report.check("added cells", not faults, f"{len(added)} listed, {len(faults)} faults {faults[:3]}")


def check_outline(report, design, masters, placed, added):
    units = design["units"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", abs(width / height - ASPECT) < 0.002,
                 f"die {width / units:.2f} x {height / units:.2f} um, ratio {width / height:.4f}")
    if OUTLINE_FIXED:
        fixed = abs(width / units - DIE_UM[0]) < 0.005 and abs(height / units - DIE_UM[1]) < 0.005
        report.check("fixed outline", fixed and die[0] == 0 and die[1] == 0,
                     f"die {width / units:.2f} x {height / units:.2f} um, fixed {DIE_UM[0]} x {DIE_UM[1]} um")

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
    row_height = round(masters["sg13g2_inv_1"]["size"][1] * units)
    core = (core[0], core[1], core[2], core[3] + row_height)
    keepout = (die[2] - KEEPOUT_UM * units, die[3] - KEEPOUT_UM * units, die[2], die[3])
    keepout_core = max(0, core[2] - keepout[0]) * max(0, core[3] - keepout[1])
    usable = ((core[2] - core[0]) * (core[3] - core[1]) - keepout_core) / units ** 2
    cells = macros = 0.0
    for master, *_ in placed["components"].values():
        if master not in masters:
            raise InputError(f"master {master} is in no LEF")
        data = masters[master]
        area = data["size"][0] * data["size"][1]
        if data["class"] == "BLOCK":
            macros += area
        elif not FILL_MASTER.match(master) and data["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            cells += area
    extra = sum(masters[master]["size"][0] * masters[master]["size"][1] for _, master, _, _ in added)
    utilization = 100.0 * (cells + extra + macros) / usable
    added_text = f" placed and {extra:.0f} um2 added by the ECO" if added else ""
    report.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{utilization:.2f}% (cells {cells:.0f} um2{added_text}, macros {macros:.0f} um2, "
                 f"core less keep-out {usable:.0f} um2), allowed {UTILIZATION[0]}..{UTILIZATION[1]}")
    return keepout


def check_keepout(report, design, masters, layers, lef_vias, keepout):
    units = design["units"]
    inside = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        width, height = (round(value * units) for value in masters[master]["size"])
        if overlaps((x, y, x + width, y + height), keepout):
            inside.append(name)
    report.check("keep-out cells", not inside, f"{len(inside)} cells in it {inside[:3]}")

    lower = set(layers[layers.index("Metal1"):layers.index(TOP_LAYER)])
    shapes = []
    for shape in design["special"]:
        if shape[0] == "wire":
            # Special wires end flush at their points and spread by half the width across
            _, layer, start, end, width = shape
            across_x = width // 2 if start[0] == end[0] else 0
            across_y = width // 2 if start[1] == end[1] else 0
            box = (min(start[0], end[0]) - across_x, min(start[1], end[1]) - across_y,
                   max(start[0], end[0]) + across_x, max(start[1], end[1]) + across_y)
            if layer in lower and overlaps(box, keepout):
                shapes.append(layer)
        else:
            _, via, point, _ = shape
            via_layers = design["vias"].get(via, lef_vias.get(via))
            if via_layers is None:
                raise InputError(f"via {via} is defined nowhere")
            if via_layers & lower and keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
                shapes.append(via)
    for pin in design["pins"].values():
        for layer, *box in pin["rects"]:
            if layer in lower and overlaps(box, keepout):
                shapes.append(layer)
    report.check("keep-out shapes", not shapes, f"{len(shapes)} shapes below {TOP_LAYER} {sorted(set(shapes))[:4]}")

    covered = {blockage[0] for blockage in design["blockages"]
               if blockage[1] <= keepout[0] and blockage[2] <= keepout[1]
               and blockage[3] >= keepout[2] and blockage[4] >= keepout[3]}
    missing = sorted(lower - covered)
    report.check("keep-out blockages", not missing, f"layers without a routing blockage: {missing}")


def check_macros(report, design, masters):
    units = design["units"]
    die = design["die"]
    rows = {}
    for row, orient, names in MACRO_ROWS:
        macros = [find_macro(design, masters, name) for name in names]
        rows[row] = macros
        wrong = [m["name"] for m in macros if m["orient"] != orient]
        level = {m["box"][1] for m in macros}
        report.check(f"macro row {row}", not wrong and len(level) == 1,
                     f"orientation {orient} expected, wrong: {wrong}, {len(level)} distinct heights")
    order = [rows[row][0]["box"][1] for row, _, _ in MACRO_ROWS]
    back_to_back = rows["upper centre"][0]["box"][1] - rows["lower centre"][0]["box"][3]
    report.check("macro row order", order == sorted(order, reverse=True) and 0 <= back_to_back <= 20 * units,
                 f"rows from north at y {[y / units for y in order]}, centre gap {back_to_back / units} um")
    report.check("macro edges", rows["north"][0]["box"][3] >= die[3] - 30 * units
                 and rows["south"][0]["box"][1] <= die[1] + 30 * units
                 and max(m["box"][2] for m in rows["north"]) <= die[2] - KEEPOUT_UM * units,
                 "north row on the north edge west of the keep-out, south row on the south edge")

    channels = {}
    for row in ("upper centre", "lower centre", "south"):
        first, second, third = sorted((m["box"] for m in rows[row]), key=lambda box: box[0])
        ordered = [m["name"] for m in sorted(rows[row], key=lambda m: m["box"][0])]
        channels[row] = (first[2], second[0])
        report.check(f"channel {row}", ordered == [m["name"] for m in rows[row]]
                     and second[0] - first[2] > 2 * (third[0] - second[2]),
                     f"first macro west of a {(second[0] - first[2]) / units:.1f} um channel, "
                     f"pair {(third[0] - second[2]) / units:.1f} um apart")
    gap = channels["south"]
    report.check("port gap", min(c[1] for c in channels.values()) > max(c[0] for c in channels.values()),
                 "the south gap lies below the centre channel")

    band = (rows["south"][0]["box"][3], rows["lower centre"][0]["box"][1])
    narrow = [find_macro(design, masters, name) for name in NARROW_MACROS]
    report.check("narrow macros", all(band[0] <= m["box"][1] and m["box"][3] <= band[1]
                                      and m["box"][0] < gap[1] and m["box"][2] > gap[0]
                                      and m["orient"] in ("N", "FS") for m in narrow),
                 "unrotated, in the south band beside the port gap")
    grid = round(0.005 * units)
    off_grid = [m["name"] for row in rows.values() for m in row + narrow
                if m["box"][0] % grid or m["box"][1] % grid]
    report.check("macro grid", not off_grid, f"off the manufacturing grid: {off_grid}")
    return gap


def check_pins(report, design, gap):
    die = design["die"]
    misplaced = []
    power = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            power.extend(layer for layer, *_ in pin["rects"] if layer != TOP_LAYER)
            continue
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if y0 != die[1] or x0 < gap[0] or x1 > gap[1]:
                misplaced.append(name)
    report.check("pins", not misplaced and design["pins"],
                 f"{len(design['pins'])} pins, {len(misplaced)} off the south port gap {misplaced[:4]}")
    report.check("supply pins", not power, f"supply pin shapes off {TOP_LAYER}: {sorted(set(power))}")


def check_layers(report, design, layers, settings):
    allowed = set(layers[:layers.index(TOP_LAYER) + 1])
    signal = sorted(layer for layer in design["signal_layers"] if layer not in allowed)
    pins = sorted({layer for pin in design["pins"].values() for layer, *_ in pin["rects"]} - allowed)
    special = sorted({shape[1] for shape in design["special"] if shape[0] == "wire"} & CHIP_LAYERS)
    report.check("routing layers", not signal and not pins and not special,
                 f"signal wires above {TOP_LAYER}: {signal}, pins: {pins}, supply on the chip's layers: {special}")
    # Tcl variables set anywhere in the flow are substituted before the layer settings are read
    variables = {}
    texts = []
    for path in settings:
        with open(path) as script:
            text = script.read()
        texts.append((path, text))
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M):
            variables[match.group(1)] = match.group(2)
    high = []
    found = 0
    patterns = [r"-(?:signal|clock)\s+\S+-(\S+)", r"-top_routing_layer\s+(\S+)", r"^\s*set\s+max_routing_layer\s+(\S+)"]
    for path, text in texts:
        for line in text.splitlines():
            line = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), line)
            for pattern in patterns:
                for match in re.finditer(pattern, line):
                    found += 1
                    layer = match.group(1)
                    if layer not in allowed:
                        high.append(f"{os.path.basename(path)}: {layer}")
    report.check("routing layer settings", not high, f"{found} settings in the flow, above {TOP_LAYER}: {high}")


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "chain\tposition\tdomain\tinstance":
            raise InputError(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise InputError(f"{path}:{number}: {line.strip()!r}")
            chains[int(fields[0])].append((int(fields[1]), fields[2], fields[3]))
    return chains


def clock_port(design, masters, net, cache):
    start = net
    for _ in range(64):
        if net in cache:
            break
        driver = None
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                cache[start] = pin
                return pin
            master = design["components"][component][0]
            if masters[master]["pins"].get(pin) == "OUTPUT":
                driver = (component, master)
        if driver is None:
            cache[start] = ""
            return ""
        component, master = driver
        clock = "CLK" if "CLK" in masters[master]["pins"] else "A"
        net = design["net_of"].get((component, clock))
    cache[start] = cache.get(net, "")
    return cache[start]


def source_net(design, masters, net):
    """The net behind the buffers and inverter pairs that repair put on a scan path."""
    inverted = False
    for _ in range(64):
        driver = None
        for component, pin in design["nets"].get(net, []):
            if component != "PIN" and masters[design["components"][component][0]]["pins"].get(pin) == "OUTPUT":
                driver = component
        master = design["components"][driver][0] if driver else ""
        if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            inverted ^= bool(INVERTER_MASTER.match(master))
            net = design["net_of"].get((driver, "A"))
        else:
            break
    return None if inverted else net


def check_chains(report, design, masters, chains, spares):
    net_of = design["net_of"]
    components = design["components"]
    spare_flops = {name for name, master in spares.items() if SCAN_MASTER.match(master)}
    report.check("chain count", sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains, {CHAINS} wanted")
    lengths = defaultdict(list)
    faults = []
    cache = {}
    listed = set()
    for chain, entries in sorted(chains.items()):
        entries.sort()
        domains = {domain for _, domain, _ in entries}
        if [position for position, _, _ in entries] != list(range(len(entries))) or len(domains) != 1:
            faults.append(f"chain {chain} positions or domains")
            continue
        domain = domains.pop()
        lengths[domain].append(len(entries))
        previous = net_of.get(("PIN", f"scan_in[{chain}]"))
        for _, _, name in entries:
            if name not in components or not SCAN_MASTER.match(components[name][0]):
                faults.append(f"{name} is no scan flop")
                break
            listed.add(name)
            if source_net(design, masters, net_of.get((name, "SCD"))) != previous or previous is None:
                faults.append(f"chain {chain} breaks at {name}")
                break
            if clock_port(design, masters, net_of.get((name, "CLK")), cache) != domain:
                faults.append(f"{name} is not on {domain}")
            previous = net_of.get((name, "Q"))
        else:
            if source_net(design, masters, net_of.get(("PIN", f"scan_out[{chain}]"))) != previous:
                faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            last = entries[-1][2]
            drivers = [component for component, pin in design["nets"].get(net_of.get((last, "D")), [])
                       if component != "PIN" and pin == "Q" and SCAN_MASTER.match(components[component][0])]
            crossing = [d for d in drivers
                        if clock_port(design, masters, net_of.get((d, "CLK")), cache) != domain]
            if FIRST_STAGE_NAME.search(last) or crossing:
                faults.append(f"chain {chain} ends on synchronizer stage {last}")
    unlisted = sorted(name for name, data in components.items()
                      if SCAN_MASTER.match(data[0]) and name not in listed and name not in spare_flops)
    report.check("chain stitching", not faults and not unlisted,
                 f"{len(faults)} faults {faults[:3]}, {len(unlisted)} scan flops on no chain {unlisted[:3]}")
    chained = sorted(spare_flops & listed)
    report.check("spare flops", not chained,
                 f"{len(spare_flops)} found by their connections and left off the chains, "
                 f"{len(chained)} on a chain {chained[:3]}")
    uneven = {domain: (min(values), max(values)) for domain, values in lengths.items() if max(values) - min(values) > 1}
    report.check("chain balance", set(lengths) == {"core_clk", "fabric_clk"} and not uneven,
                 ", ".join(f"{domain}: {len(values)} chains of {min(values)}..{max(values)}"
                           for domain, values in sorted(lengths.items())))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold the placed design to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build/pnr/3_place.def"))
    parser.add_argument("--chains", default=os.path.join(root, "build/pnr/chains.txt"))
    parser.add_argument("--placed-def", help="placed design whose cells give the utilization before the tree "
                        "(default: --def)")
    parser.add_argument("--added", help="cells added by an ECO on the layout (instance, master, x_um, y_um), "
                        "counted on top of the placed design's")
    parser.add_argument("--settings", nargs="*", default=None, help="flow scripts with routing layer settings")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
            os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
            os.path.join(kit, "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef")]
    settings = arguments.settings
    if settings is None:
        settings = []
        for folder in (os.path.join(root, "flow"), os.path.join(root, "flow", "block")):
            settings += [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".tcl")]
        settings.append(os.path.join(root, "build/tech/setup.tcl"))

    report = Report()
    layers, lef_vias, masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    chains = read_chains(arguments.chains)
    placed = read_def(arguments.placed_def) if arguments.placed_def else design
    added = read_added(arguments.added, masters) if arguments.added else []
    keepout = check_outline(report, design, masters, placed, added)
    if arguments.added:
        check_added(report, design, placed, added)
    check_keepout(report, design, masters, layers, lef_vias, keepout)
    gap = check_macros(report, design, masters)
    check_pins(report, design, gap)
    check_layers(report, design, layers, settings)
    check_chains(report, design, masters, chains, find_spares(design, masters))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
