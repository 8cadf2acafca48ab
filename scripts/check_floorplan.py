#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

# TARGETS
ASPECT = (2, 3)                # width to height
UTILIZATION = (60.5, 63.5)
TOP_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopVia2", "TopMetal2"}
UNROTATED = {"N", "S", "FN", "FS"}

# MACRO ROWS
# From north to south, each row's macros from west to east. Rows A to E stand flush with the core's
# east edge, B and C and then D and E back to back, and the middle region lies between C and D.
MACRO_ROWS = [
    ("A", "N", ["u_const_bank_0", "u_const_bank_1"]),
    ("B", "FS", ["u_factor_bank_0", "u_factor_bank_1"]),
    ("C", "N", ["u_factor_bank_2", "u_factor_bank_3"]),
    ("D", "FS", ["u_factor_bank_4", "u_factor_bank_5"]),
    ("E", "N", ["u_factor_bank_6", "u_factor_bank_7"]),
    ("F", "FS", ["u_sched_bank", "u_index_bank"]),
]
EAST_ROWS = "ABCDE"
BACK_TO_BACK = [("B", "C"), ("D", "E")]
MIDDLE_ROWS = ("C", "D")
NARROW_MACROS = ["u_rhs_bank", "u_sol_bank"]   # north to south
SETTINGS = ["die_width", "die_height", "slot_width", "slot_height", "core_inset_sites", "core_inset_rows",
            "macro_halo", "keepout", "keepout_corner", "pin_edge", "pin_layer", "pin_groups", "middle_height",
            "scan_chains"]
FIRST_STAGE_NAME = re.compile(r"capture|stages(_reg)?\\?\[0\\?\]")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
SCAN_MASTER = re.compile(r"^sg13g2_sdf")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_FLOP_INPUTS = ("D", "SCD", "SCE")


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    layers = []
    widths = {}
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
            elif words[0] == "WIDTH" and layer is not None and layer not in widths and len(words) == 3:
                widths[layer] = float(words[1])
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
    return [name for name in layers if name not in ("OVERLAP",)], vias, masters, widths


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


def read_def(path, wiring=True, window=None, half_widths=None):
    """With a window (a function of the die and units that gives a box), signal wires and vias
    that reach into the box are kept in design["window_shapes"]."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "net_of": {}, "rows": [], "blockages": [],
              "special": [], "signal_layers": defaultdict(int), "vias": {}, "window_shapes": [],
              "window": window, "half_widths": half_widths or {}}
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
            design["site_step"] = step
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
    if design["window"] is not None:
        window_shapes(design, name, words[2:])


def window_shapes(design, net, words):
    if callable(design["window"]):
        design["window"] = design["window"](design)
    window = design["window"]
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 == len(words) or words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
            index += 1
        elif word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer, point = words[index + 1], None
            index += 2
        elif layer is None:
            index += 1
        elif word == "(":
            close = words.index(")", index)
            x = point[0] if words[index + 1] == "*" else int(words[index + 1])
            y = point[1] if words[index + 2] == "*" else int(words[index + 2])
            if point is not None:
                # Wires reach half their width across and beyond each end
                half = design["half_widths"].get(layer, 0)
                box = (min(point[0], x) - half, min(point[1], y) - half, max(point[0], x) + half, max(point[1], y) + half)
                if overlaps(box, window):
                    design["window_shapes"].append((net, layer, box))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(words[index + k]) for k in (2, 3, 4, 5))
            box = (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
            if overlaps(box, window):
                design["window_shapes"].append((net, layer, box))
            index += 7
        elif word == "VIRTUAL":
            point = (int(words[index + 2]), int(words[index + 3]))
            index += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word in ("TAPER", ";"):
            index += 1
        else:
            if point is not None and window[0] <= point[0] <= window[2] and window[1] <= point[1] <= window[3]:
                design["window_shapes"].append((net, word, point))
            index += 1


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


def find_spares(design, masters, ties=None):
    """Spare cells by their connections: gate inputs tied off or open, a flop's data, scan data and
    scan enable on tie cells, outputs open."""
    ties = tie_nets(design, masters) if ties is None else ties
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
        if any((name, pin) in net_of for pin in outputs):
            continue
        # A spare flop's clock joins the tree, so only its data and scan inputs are looked at
        if SCAN_MASTER.match(master):
            if all(net_of.get((name, pin)) in ties for pin in SPARE_FLOP_INPUTS):
                spares[name] = master
        elif all(net_of.get((name, pin)) in ties or (name, pin) not in net_of for pin in inputs):
            spares[name] = master
    return spares


def scan_only_loads(design, masters, net, depth=0):
    """True when a net reaches nothing but scan data inputs and scan outputs, through buffers."""
    if depth > 16:
        return False
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        master = design["components"][component][0]
        direction = masters[master]["pins"].get(pin)
        if direction == "OUTPUT":
            continue
        if SCAN_MASTER.match(master) and pin == "SCD":
            continue
        if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
            outputs = [name for name, kind in masters[master]["pins"].items() if kind == "OUTPUT"]
            if all(scan_only_loads(design, masters, design["net_of"].get((component, output)), depth + 1)
                   for output in outputs):
                continue
        return False
    return True


def stitched_spares(design, masters, ties, names):
    """Scan flops among names that look like spares joined to a chain: data input on a tie cell
    and an output that feeds the chain alone."""
    found = []
    for name in names:
        master = design["components"][name][0]
        if SCAN_MASTER.match(master) and design["net_of"].get((name, "D")) in ties \
                and scan_only_loads(design, masters, design["net_of"].get((name, "Q"))):
            found.append(name)
    return found


def clock_buffers(design, masters):
    """Buffers and inverters between the clock ports and the clock pins."""
    net_of = design["net_of"]
    components = design["components"]
    stack = [net for (component, pin), net in net_of.items() if component != "PIN" and pin.endswith("CLK")
             and masters[components[component][0]]["pins"].get(pin) == "INPUT"]
    found = set()
    visited = set()
    while stack:
        net = stack.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                continue
            master = components[component][0]
            if masters[master]["pins"].get(pin) != "OUTPUT":
                continue
            if BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master):
                found.add(component)
                stack.append(net_of.get((component, "A")))
            elif "CLK" in masters[master]["pins"] and "GCLK" in masters[master]["pins"]:
                stack.append(net_of.get((component, "CLK")))
    return found


# SETTINGS
def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f'if {{[info exists {name}]}} {{puts "{name}\\t[set {name}]"}}\n' for name in SETTINGS)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"cannot read {path}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise InputError(f"{path} does not set {missing}")
    settings = {name: values[name] for name in ("keepout_corner", "pin_edge", "pin_layer")}
    for name in ("die_width", "die_height", "slot_width", "slot_height", "macro_halo", "keepout", "middle_height"):
        settings[name] = float(values[name])
    for name in ("core_inset_sites", "core_inset_rows"):
        settings[name] = int(values[name])
    settings["pin_groups"] = values["pin_groups"].split()
    chains = values["scan_chains"].split()
    settings["scan_chains"] = {chains[index]: int(chains[index + 1]) for index in range(0, len(chains), 2)}
    if settings["keepout_corner"] not in ("northeast", "northwest", "southeast", "southwest") \
            or settings["pin_edge"] not in ("north", "south", "east", "west"):
        raise InputError(f"{path}: keep-out corner {settings['keepout_corner']!r} or pin edge {settings['pin_edge']!r}")
    return settings


def keepout_box(design, settings):
    die = design["die"]
    size = round(settings["keepout"] * design["units"])
    corner = settings["keepout_corner"]
    x0 = die[2] - size if corner.endswith("east") else die[0]
    y0 = die[3] - size if corner.startswith("north") else die[1]
    return (x0, y0, x0 + size, y0 + size)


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
    if x is None:
        raise InputError(f"macro {component} is not placed")
    width, height = (round(value * design["units"]) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return {"name": component, "orient": orient, "box": (x, y, x + width, y + height)}


def check_outline(report, design, masters, settings, spares, placed):
    units = design["units"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("outline", width * ASPECT[1] == height * ASPECT[0] and width > 0,
                 f"die {width / units:.2f} x {height / units:.2f} um, {ASPECT[0]}:{ASPECT[1]} wanted, "
                 f"{ASPECT[1]} W - {ASPECT[0]} H = {width * ASPECT[1] - height * ASPECT[0]} units")
    report.check("slot", width <= round(settings["slot_width"] * units) and height <= round(settings["slot_height"] * units),
                 f"die within the slot of {settings['slot_width']:.2f} x {settings['slot_height']:.2f} um")
    wanted = (round(settings["die_width"] * units), round(settings["die_height"] * units))
    report.check("die size", die[:2] == (0, 0) and (width, height) == wanted,
                 f"die ({die[0] / units}, {die[1] / units}) to ({die[2] / units}, {die[3] / units}) um, "
                 f"settings {settings['die_width']:.2f} x {settings['die_height']:.2f} um")

    # Core from the settings' insets, against the rows that the floorplan left
    row_height = round(masters["sg13g2_inv_1"]["size"][1] * units)
    margin_x = settings["core_inset_sites"] * design["site_step"]
    margin_y = settings["core_inset_rows"] * row_height
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    rows = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    report.check("core", rows == core, f"rows span {[value / units for value in rows]}, "
                 f"core by the insets {[value / units for value in core]} um")

    keepout = keepout_box(design, settings)
    keepout_core = max(0, min(core[2], keepout[2]) - max(core[0], keepout[0])) \
        * max(0, min(core[3], keepout[3]) - max(core[1], keepout[1]))
    usable = ((core[2] - core[0]) * (core[3] - core[1]) - keepout_core) / units ** 2
    # Utilization is the trial placement's, as the plan measures it
    tree = clock_buffers(placed, masters)
    cells = macros = 0.0
    parts = defaultdict(float)
    for name, (master, *_) in placed["components"].items():
        if master not in masters:
            raise InputError(f"master {master} is in no LEF")
        data = masters[master]
        area = data["size"][0] * data["size"][1]
        if data["class"] == "BLOCK":
            macros += area
        elif not FILL_MASTER.match(master) and data["class"] not in ("CORE WELLTAP", "CORE SPACER"):
            cells += area
            if name in spares:
                parts["spares"] += area
            elif name in tree:
                parts["clock tree"] += area
            elif master.startswith("sg13g2_dlygate"):
                parts["delay cells"] += area
    utilization = 100.0 * (cells + macros) / usable
    shares = ", ".join(f"{part} {100.0 * area / usable:.2f}" for part, area in sorted(parts.items()))
    report.check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"{utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core less keep-out "
                 f"{usable:.0f} um2; points of it: {shares}), allowed {UTILIZATION[0]}..{UTILIZATION[1]}")
    return core, keepout, row_height


def check_keepout(report, design, masters, layers, lef_vias, keepout, corner):
    units = design["units"]
    inside = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        width, height = (round(value * units) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), keepout):
            inside.append(name)
    report.check("keep-out cells", not inside,
                 f"{len(inside)} cells in the {corner} keep-out {[value / units for value in keepout]} um {inside[:3]}")
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 1), keepout)]
    report.check("keep-out rows", not rows, f"{len(rows)} rows reach into it")

    lower = set(layers[layers.index("Metal1"):layers.index(TOP_LAYER)])

    def via_layers(via):
        found = design["vias"].get(via, lef_vias.get(via))
        if found is None:
            raise InputError(f"via {via} is defined nowhere")
        return found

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
            if via_layers(via) & lower and keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
                shapes.append(via)
    for pin in design["pins"].values():
        for layer, *box in pin["rects"]:
            if layer in lower and overlaps(box, keepout):
                shapes.append(layer)
    report.check("keep-out supply and pins", not shapes,
                 f"{len(shapes)} supply or pin shapes below {TOP_LAYER} {sorted(set(shapes))[:4]}")

    signal = []
    for net, layer, where in design["window_shapes"]:
        if len(where) == 4 and layer in lower and overlaps(where, keepout):
            signal.append((net, layer))
        elif len(where) == 2 and via_layers(layer) & lower:
            signal.append((net, layer))
    report.check("keep-out signal wires", not signal,
                 f"{len(signal)} wires or vias below {TOP_LAYER} {signal[:3]}")

    covered = {blockage[0] for blockage in design["blockages"]
               if blockage[1] <= keepout[0] and blockage[2] <= keepout[1]
               and blockage[3] >= keepout[2] and blockage[4] >= keepout[3]}
    missing = sorted(lower - covered)
    report.check("keep-out blockages", not missing, f"layers without a routing blockage: {missing}")


def check_macros(report, design, masters, settings, core, keepout, row_height):
    units = design["units"]
    halo = round(settings["macro_halo"] * units)
    rows = {}
    for row, orient, names in MACRO_ROWS:
        macros = [find_macro(design, masters, name) for name in names]
        rows[row] = macros
        wrong = [m["name"] for m in macros if m["orient"] != orient]
        levels = {m["box"][1] for m in macros}
        ordered = all(a["box"][2] <= b["box"][0] for a, b in zip(macros, macros[1:]))
        report.check(f"macro row {row}", not wrong and len(levels) == 1 and ordered,
                     f"{', '.join(names)} west to east at y {sorted(level / units for level in levels)} um, "
                     f"orientation {orient}, wrong: {wrong}")

    def top(row):
        return rows[row][0]["box"][3]

    def bottom(row):
        return rows[row][0]["box"][1]

    labels = [row for row, _, _ in MACRO_ROWS]
    report.check("macro row order", all(bottom(a) >= top(b) for a, b in zip(labels, labels[1:])),
                 "rows from north at y " + ", ".join(f"{row} {bottom(row) / units:.2f}" for row in labels))
    pairs = {f"{a}{b}": bottom(a) - top(b) for a, b in BACK_TO_BACK}
    report.check("back to back", all(0 <= gap <= 2 * halo for gap in pairs.values()),
                 ", ".join(f"{pair} {gap / units:.2f} um apart" for pair, gap in pairs.items())
                 + f", at most {2 * halo / units:.2f}")

    flush = {row: core[2] - rows[row][-1]["box"][2] for row in EAST_ROWS}
    report.check("east edge", all(0 <= gap < design["site_step"] for gap in flush.values()),
                 "rows " + ", ".join(f"{row} {gap / units:.2f}" for row, gap in flush.items())
                 + " um from the core's east edge")
    north, south = labels[0], labels[-1]
    south_boxes = [(m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo)
                   for m in rows[south]]
    report.check("edge rows", core[3] - row_height < top(north) <= core[3]
                 and core[1] <= bottom(south) < core[1] + row_height
                 and not any(overlaps(box, keepout) for box in south_boxes),
                 f"row {north} {(core[3] - top(north)) / units:.2f} um below the core top, row {south} "
                 f"{(bottom(south) - core[1]) / units:.2f} um above the core bottom and "
                 f"{(keepout[0] - rows[south][-1]['box'][2]) / units:.2f} um west of the keep-out")

    upper, lower = MIDDLE_ROWS
    middle = (core[0], top(lower) + halo, core[2], bottom(upper) - halo)
    narrow = [find_macro(design, masters, name) for name in NARROW_MACROS]
    macros = [m for row in rows.values() for m in row] + narrow
    blocks = [name for name, (master, *_) in design["components"].items() if masters[master]["class"] == "BLOCK"]
    inside = [m["name"] for m in macros if overlaps(m["box"], middle)]
    height = middle[3] - middle[1]
    report.check("middle region", not inside and len(blocks) == len(macros)
                 and abs(height - round(settings["middle_height"] * units)) < row_height,
                 f"{height / units:.2f} um tall across the core (settings {settings['middle_height']:.1f}), "
                 f"macros in it: {inside}, {len(blocks)} macros in the design, {len(macros)} arranged")

    # The narrow pair stands in the west column, one above the other at its east side
    rows_west = min(m["box"][0] for row in EAST_ROWS for m in rows[row])
    column = (core[0], rows_west - halo)
    stacked = all(a["box"][1] >= b["box"][3] and a["box"][0] < b["box"][2] and b["box"][0] < a["box"][2]
                  for a, b in zip(narrow, narrow[1:]))
    east_side = all(m["box"][2] <= column[1] and column[1] - m["box"][2] < m["box"][0] - column[0] for m in narrow)
    names = ", ".join(f"{m['name']} {m['orient']}" for m in narrow)
    insets = ", ".join(f"{(column[1] - m['box'][2]) / units:.2f}" for m in narrow)
    report.check("narrow macros", stacked and east_side and all(m["orient"] in UNROTATED for m in narrow),
                 f"{names} stacked north to south, east edges {insets} um inside the west column of "
                 f"{(column[1] - column[0]) / units:.1f} um")
    grid = round(0.005 * units)
    off_grid = [m["name"] for m in macros if m["box"][0] % grid or m["box"][1] % grid]
    rotated = [m["name"] for m in macros if m["orient"] not in UNROTATED]
    report.check("macro grid", not off_grid and not rotated, f"off the manufacturing grid: {off_grid}, rotated: {rotated}")


def check_pins(report, design, settings):
    units = design["units"]
    die = design["die"]
    edge = settings["pin_edge"]
    touches = {"west": lambda r: r[1] == die[0], "east": lambda r: r[3] == die[2],
               "south": lambda r: r[2] == die[1], "north": lambda r: r[4] == die[3]}
    along = (lambda r: (r[2] + r[4]) / 2) if edge in ("west", "east") else (lambda r: (r[1] + r[3]) / 2)
    misplaced = []
    other_edge = []
    layers = []
    power = []
    position = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            power.extend(layer for layer, *_ in pin["rects"] if layer != TOP_LAYER)
            continue
        for rect in pin["rects"]:
            if not touches[edge](rect):
                misplaced.append(name)
            if any(touch(rect) for side, touch in touches.items() if side != edge):
                other_edge.append(name)
            if rect[0] != settings["pin_layer"]:
                layers.append(name)
        position[name] = sum(along(rect) for rect in pin["rects"]) / len(pin["rects"])
    report.check("pins", position and not misplaced and not other_edge and not layers,
                 f"{len(position)} signal pins, {len(misplaced)} off the {edge} edge {misplaced[:4]}, "
                 f"{len(other_edge)} on another edge {other_edge[:4]}, "
                 f"{len(layers)} off {settings['pin_layer']} {layers[:4]}")

    groups = [[] for _ in settings["pin_groups"]]
    stray = []
    for name in position:
        port = re.sub(r"\[\d+\]$", "", name)
        matches = [index for index, pattern in enumerate(settings["pin_groups"]) if fnmatch.fnmatchcase(port, pattern)]
        if len(matches) == 1:
            groups[matches[0]].append(position[name])
        else:
            stray.append(name)
    spans = [(min(group), max(group)) if group else None for group in groups]
    ordered = all(spans) and all(a[1] < b[0] for a, b in zip(spans, spans[1:]))
    direction = "south to north" if edge in ("west", "east") else "west to east"
    report.check("pin groups", ordered and not stray,
                 f"{direction}: " + ", ".join(
                     f"{pattern} {len(group)}" + (f" at {span[0] / units:.1f}..{span[1] / units:.1f}" if span else "")
                     for pattern, group, span in zip(settings["pin_groups"], groups, spans))
                 + f" um, {len(stray)} in no group or in two {stray[:4]}")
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


def check_chains(report, design, masters, chains, settings, spares, ties):
    net_of = design["net_of"]
    components = design["components"]
    spare_flops = {name for name, master in spares.items() if SCAN_MASTER.match(master)}
    wanted = sum(settings["scan_chains"].values())
    report.check("chain count", sorted(chains) == list(range(wanted)), f"{len(chains)} chains, {wanted} wanted")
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

    # A spare stitched into a chain loses its open output and tied scan inputs, but keeps its data
    # input on the tie cell
    chained = sorted(spare_flops & listed) + stitched_spares(design, masters, ties, sorted(listed - spare_flops))
    clocked = [name for name in spare_flops if not clock_port(design, masters, net_of.get((name, "CLK")), cache)]
    report.check("spare flops", spare_flops and not chained and not clocked,
                 f"{len(spare_flops)} found off the chains by their connections, {len(clocked)} reach no clock "
                 f"port, {len(chained)} on a chain {chained[:3]}")
    uneven = {domain: (min(values), max(values)) for domain, values in lengths.items() if max(values) - min(values) > 1}
    counts = {domain: len(values) for domain, values in lengths.items()}
    report.check("chain balance", counts == settings["scan_chains"] and not uneven,
                 ", ".join(f"{domain}: {len(values)} chains of {min(values)}..{max(values)}"
                           for domain, values in sorted(lengths.items()))
                 + f", settings {settings['scan_chains']}")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold a layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final layout")
    parser.add_argument("--placed-def", required=True, help="placed layout, for utilization")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--block-settings", required=True, help="the block's settings (outline, keep-out, pins)")
    parser.add_argument("--setup", default=os.path.join(root, "build/tech/setup.tcl"), help="technology set-up")
    parser.add_argument("--settings", nargs="*", default=None, help="flow scripts with routing layer settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.block_settings)
    flow_scripts = arguments.settings
    if flow_scripts is None:
        flow_scripts = []
        for folder in (os.path.join(root, "flow"), os.path.dirname(os.path.abspath(arguments.block_settings))):
            flow_scripts += [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".tcl")]
        flow_scripts.append(arguments.setup)

    report = Report()
    layers, lef_vias, masters, widths = read_lef(setup_lefs(arguments.setup))

    def window(design):
        design["half_widths"] = {layer: round(width * design["units"] / 2) for layer, width in widths.items()}
        return keepout_box(design, settings)

    design = read_def(arguments.def_file, window=window)
    if callable(design["window"]):
        raise InputError(f"{arguments.def_file}: no routed or placed nets")
    chains = read_chains(arguments.chains)
    ties = tie_nets(design, masters)
    spares = find_spares(design, masters, ties)
    placed = design if arguments.placed_def == arguments.def_file else read_def(arguments.placed_def, window=window)
    core, keepout, row_height = check_outline(report, design, masters, settings, spares, placed)
    check_keepout(report, design, masters, layers, lef_vias, keepout, settings["keepout_corner"])
    check_macros(report, design, masters, settings, core, keepout, row_height)
    check_pins(report, design, settings)
    check_layers(report, design, layers, flow_scripts)
    check_chains(report, design, masters, chains, settings, spares, ties)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
