#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

CLOCK_GATE = "sg13g2_slgcp_1"  # the cell behind the clock_gate wrapper
ROUTING_LAYERS = ("Metal2", "TopMetal1")  # Metal1 holds pins and rails; TopMetal2 belongs to chip power

# Liberty views by the corner names of the sign-off limits. The SRAMs have no -40 C view, so their
# -55 C view stands in at the fast corner.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# STAGE MARGINS
# Setup slack in ns that each stage leaves when it hands over, on top of the 0.24 ns uncertainty
# of the constraints, so that every later estimate can only improve on it.
# - Global-route estimates on this kit read about 0.6 ns worse than after the tree and come back
#   once extracted, and repair at global route is slow. Placement and the clock tree therefore
#   hold 0.6 ns, which keeps the routed and extracted slack within that of the placed estimate.
# - Detailed routing came out 20 to 45 ps better than global routing on average. Global route
#   holds 0.05 ns for single paths on the crossbar nets, where estimate and extraction part first.
# - Detailed route holds 0.45 ns. The router's extraction read 0.07 to 0.09 ns above the sign-off
#   slack of the same layout on the 3:2 outline, but 0.37 ns on the 2:3 outline, where the worst
#   paths run weak drivers into millimetres of wire across the macro rows and the sign-off
#   corner's higher RC slows them most.
SETUP_MARGIN = {"placement": 0.60, "clock_tree": 0.60, "global_route": 0.05, "detailed_route": 0.45}

# Hold repair starts after the tree. The SRAM inputs needed 0.1 ns on this kit, and 0.03 ns
# left nothing at sign-off.
HOLD_MARGIN = 0.10

STAGES = ("synthesis", "placement", "clock_tree", "global_route", "detailed_route")


def fail(message):
    sys.exit(f"make_setup: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path.read_text()


def liberty_cells(path):
    text = read(path)
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        end = match.end()
        while depth:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
            end += 1
        body = text[match.end():end]
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        if not area:
            fail(f"{match.group(1)} in {path} has no area")
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 600]
            direction = re.search(r'direction\s*:\s*"?(\w+)', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            pins.setdefault(pin.group(1), (direction.group(1) if direction else "",
                                           function.group(1) if function else None))
        cells[match.group(1)] = {
            "area": float(area.group(1)),
            "dont_use": re.search(r"dont_use\s*:\s*true", body) is not None,
            "filler": "is_filler_cell" in body,
            "decap": "is_decap_cell" in body,
            "clock_gate": "clock_gating_integrated_cell" in body,
            "three_state": "three_state" in body,
            "scan": "test_cell" in body,
            "latch": re.search(r"\n\s*latch\s*\(", body) is not None,
            "inputs": [name for name, (direction, _) in pins.items() if direction == "input"],
            "outputs": {name: function for name, (direction, function) in pins.items()
                        if direction == "output"},
        }
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def classify(cells):
    kinds = {name: set() for name in cells}
    for name, cell in cells.items():
        functions = [function for function in cell["outputs"].values() if function]
        if not functions:
            if cell["filler"]:
                kinds[name].add("fill")
            elif cell["decap"]:
                kinds[name].add("decap")
            elif "antenna" in name:
                kinds[name].add("diode")
            elif not cell["clock_gate"]:
                kinds[name].add("holder")
            continue
        if cell["clock_gate"]:
            kinds[name].add("clock_gate")
        if cell["three_state"]:
            kinds[name].add("three_state")
        if cell["scan"]:
            kinds[name].add("scan")
        if cell["latch"]:
            kinds[name].add("latch")
        if len(cell["inputs"]) == 1 and len(functions) == 1:
            only = cell["inputs"][0]
            if functions[0].strip("() ") == only and not cell["three_state"]:
                # The kit marks its delay cells by name only (dlygate4sd*)
                kinds[name].add("delay" if "dly" in name else "buffer")
        if not cell["inputs"] and functions in (["1"], ["0"]):
            kinds[name].add("tie_high" if functions == ["1"] else "tie_low")
    return kinds


def named(kinds, kind):
    return sorted(name for name, found in kinds.items() if kind in found)


def kit_exclusions(kit):
    names = set()
    folder = kit / "libs.tech" / "librelane" / "sg13g2_stdcell"
    for list_name in ("synth_exclude.cells", "pnr_exclude.cells"):
        names.update(line.strip() for line in read(folder / list_name).splitlines()
                     if line.strip() and not line.startswith("#"))
    return names


def lef_layers(path):
    layers = {}
    for match in re.finditer(r"\nLAYER\s+(\w+)(.*?)\nEND\s+\1", read(path), re.S):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = {}
        for key, pattern in (("width", r"\n\s*WIDTH\s+([\d.]+)\s*;"),
                             ("sheet", r"RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)"),
                             ("area_cap", r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)"),
                             ("edge_cap", r"EDGECAPACITANCE\s+([\d.eE+-]+)")):
            found = re.search(pattern, body)
            if not found:
                fail(f"layer {match.group(1)} in {path} has no {key}")
            values[key] = float(found.group(1))
        layers[match.group(1)] = values
    return layers


def fitted_rc(path):
    text = read(path)
    layers = {}
    vias = {}
    wires = {}
    for name, resistance, capacitance in re.findall(
            r"^set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text, re.M):
        layers[name] = (float(resistance), float(capacitance))
    for name, resistance in re.findall(r"^set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)", text, re.M):
        vias[name] = float(resistance)
    for kind, resistance, capacitance in re.findall(
            r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text, re.M):
        wires[kind] = (float(resistance), float(capacitance))
    if not layers or set(wires) != {"signal", "clock"}:
        fail(f"no fitted layer or wire values in {path}")
    return layers, vias, wires


# BLOCK SETTINGS
# The block's settings file is Tcl that the stages source. Only plain "set NAME VALUE" lines are
# taken here, a value being one word or a braced list, and anything else stops the set-up.
def read_settings(path):
    lines = []
    for line in read(path).splitlines():
        line = "" if line.lstrip().startswith("#") else re.sub(r"\s*;#.*$", "", line)
        lines.append(line)
    text = "\n".join(lines)
    statement = re.compile(r"\s*set[ \t]+(\w+)[ \t]+(\{[^{}]*\}|[^\s{}\[\]$;]+)[ \t]*(?=\n|$)")
    settings = {}
    position = 0
    while text[position:].strip():
        match = statement.match(text, position)
        if not match:
            fail(f"cannot read {path} at {text[position:].strip().splitlines()[0]!r}")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
        position = match.end()
    return settings


def setting(settings, name, path):
    if name not in settings:
        fail(f"{path} sets no {name}")
    return settings[name]


def clock_wire_shares(settings, path):
    words = setting(settings, "clock_wire_share", path)
    if not isinstance(words, list) or len(words) % 2:
        fail(f"clock_wire_share in {path} is no list of layers and shares")
    try:
        return {layer: float(share) for layer, share in zip(words[0::2], words[1::2])}
    except ValueError:
        fail(f"clock_wire_share in {path} holds a share that is no number")


def layer_rc(tech_lef, platform, clock_wire_share):
    lef = lef_layers(tech_lef)
    fitted, vias, wires = fitted_rc(platform / "setRC.tcl")
    names = list(lef)
    low, high = (names.index(layer) for layer in ROUTING_LAYERS)
    rc = {}
    sources = {}
    for name in names[:high + 1]:
        # Per um in kohm and pF: sheet resistance over the width, area capacitance over the width
        # plus both edges
        values = lef[name]
        from_lef = (values["sheet"] / values["width"] / 1000.0,
                    values["area_cap"] * values["width"] + 2.0 * values["edge_cap"])
        resistance, capacitance = fitted.get(name, from_lef)
        sources[name] = "fit" if name in fitted else "lef"
        # The platform's fit leaves Metal1 with a placeholder capacitance (1e-10)
        if capacitance < 1e-6:
            capacitance = from_lef[1]
            sources[name] = "fit R, lef C"
        rc[name] = (resistance, capacitance)
    # The platform's clock wire value is fitted on trees that stay on the lower layers, so the
    # estimate is the layer values weighted by the block's own routed clock wire
    missing = set(clock_wire_share) - set(rc)
    if missing or abs(sum(clock_wire_share.values()) - 1.0) > 0.01:
        fail(f"clock wire shares do not fit the layers (missing {sorted(missing)})")
    wires["clock"] = tuple(sum(share * rc[name][index] for name, share in clock_wire_share.items())
                           for index in (0, 1))
    return rc, sources, vias, wires, names[low:high + 1]


def cut_resistances(tech_lef):
    """Ohms a cut of each cut layer, from the technology LEF's layer definitions."""
    cuts = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", read(tech_lef), re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            resistance = re.search(r"^\s*RESISTANCE\s+([\d.]+)\s*;", body, re.M)
            if not resistance:
                fail(f"cut layer {name} of {tech_lef} has no resistance")
            cuts[name] = float(resistance.group(1))
    if not cuts:
        fail(f"no cut layer in {tech_lef}")
    return cuts


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the technology set-up from the installed kit.")
    parser.add_argument("--design", required=True, help="design.json, for the macros")
    parser.add_argument("--settings", required=True, help="the block's settings, for its clock wire and SRAM clock lead")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    cells_dir = kit / "libs.ref" / "sg13g2_stdcell"
    sram_dir = kit / "libs.ref" / "sg13g2_sram"
    macros = json.loads(read(Path(args.design)))["macros"]
    if not macros:
        fail("design.json names no macros")
    settings_path = Path(args.settings)
    settings = read_settings(settings_path)
    try:
        sram_clock_lead = float(setting(settings, "sram_clock_lead", settings_path))
    except (TypeError, ValueError):
        fail(f"sram_clock_lead in {settings_path} is no number")
    clock_wire_share = clock_wire_shares(settings, settings_path)

    # KIT FILES
    # The technology and cell LEF are the flow platform's copies, which the sign-off reads too:
    # the kit's technology LEF has a TopVia1 array rule that the platform's lacks, so a grid
    # built with it cannot be read back at sign-off.
    tech_lef = platform / "lef" / "sg13g2_tech.lef"
    cell_lef = platform / "lef" / "sg13g2_stdcell.lef"
    macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in macros]
    macro_lefs = [path if path.is_file() else sram_dir / "lef" / path.name for path in macro_lefs]
    liberty = {}
    for role, (cell_corner, macro_corner) in CORNERS.items():
        liberty[role] = [cells_dir / "lib" / f"sg13g2_stdcell_{cell_corner}.lib"]
        liberty[role] += [sram_dir / "lib" / f"{macro}_{macro_corner}.lib" for macro in macros]
    # The flow's stages time and repair against both revisions of the cell library: the kit's,
    # above, and the platform's older copy, which sign-off reads. The SRAM views are the kit's in both.
    for role in ("slow", "fast"):
        cell_corner = CORNERS[role][0]
        liberty[f"{role}_signoff"] = [platform / "lib" / f"sg13g2_stdcell_{cell_corner}.lib", *liberty[role][1:]]
    for path in [tech_lef, cell_lef, *macro_lefs, *sum(liberty.values(), [])]:
        if not path.is_file():
            fail(f"missing kit file {path}")

    # CELL CLASSES
    cells = liberty_cells(liberty["slow"][0])
    kinds = classify(cells)
    if "clock_gate" not in kinds.get(CLOCK_GATE, ()):
        fail(f"{CLOCK_GATE} is no clock gate of the kit")
    buffers = sorted(named(kinds, "buffer"), key=lambda name: cells[name]["area"])
    delays = named(kinds, "delay")
    fills = named(kinds, "fill")
    diodes = named(kinds, "diode")
    ties = {kind: named(kinds, kind) for kind in ("tie_high", "tie_low")}
    if len(buffers) < 3 or not delays or not fills or len(diodes) != 1 or not all(len(v) == 1 for v in ties.values()):
        fail("the kit's buffers, delay, fill, diode or tie cells are not as expected")
    tie_pins = {kind: next(iter(cells[names[0]]["outputs"])) for kind, names in ties.items()}

    # DONT USE BY STAGE
    # Everywhere: what the kit's own flows exclude, clock gates other than ours, three-state drivers,
    # bus holders, fill, decap and the diode (placed by the antenna step only). Synthesis also leaves
    # out latches, scan flops (swapped in after the floorplan) and delay cells. Setup repair at
    # placement keeps off the delay cells, which serve hold repair from the tree on. Pads are no
    # part of this block, and their library is never read.
    other_gates = [name for name in named(kinds, "clock_gate") if name != CLOCK_GATE]
    everywhere = (kit_exclusions(kit) - {CLOCK_GATE}) | set(other_gates) | set(named(kinds, "three_state"))
    everywhere |= set(named(kinds, "holder")) | set(fills) | set(named(kinds, "decap")) | set(diodes)
    unknown = everywhere - set(cells)
    if unknown:
        fail(f"the kit's exclusion lists name cells that its Liberty lacks: {sorted(unknown)}")
    latches = set(named(kinds, "latch"))
    dont_use = {
        "synthesis": everywhere | latches | set(named(kinds, "scan")) | set(delays),
        "placement": everywhere | latches | set(delays),
        "clock_tree": everywhere | latches,
        "global_route": everywhere | latches,
        "detailed_route": everywhere | latches,
    }

    # CLOCK TREE
    # Every buffer but the weakest, whose slew misses the 150 ps clock-pin limit at fan-out 8
    tree_buffers = buffers[1:]
    root_buffer = buffers[-1]

    # LAYERS
    rc, sources, vias, wires, routing = layer_rc(tech_lef, platform, clock_wire_share)
    site = re.search(r"\nSITE\s+(\w+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(cell_lef), re.S)
    if not site:
        fail(f"no site in {cell_lef}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stamp = "Generated by flow/tech/make_setup.py from the installed kit; do not edit."

    tcl = [f"# {stamp}", "", "# KIT FILES"]
    tcl.append(f"set tech_lef {tech_lef}")
    tcl.append(f"set cell_lef {cell_lef}")
    tcl.append(f"set macro_lefs {tcl_list(str(path) for path in macro_lefs)}")
    for role, paths in liberty.items():
        tcl.append(f"set liberty({role}) {tcl_list(str(path) for path in paths)}")
    tcl.append(f"set macro_masters {tcl_list(macros)}")
    tcl += ["", "# TIMING CORNERS", "# Setup at the slow ones, hold at the fast ones, each with both cell library revisions",
            "set timing_corners {slow fast slow_signoff fast_signoff}",
            "set setup_corners {slow slow_signoff}", "set hold_corners {fast fast_signoff}"]
    tcl += ["", "# SITE AND LAYERS", f"set site {site.group(1)}",
            f"set site_width {site.group(2)}", f"set row_height {site.group(3)}",
            f"set min_routing_layer {ROUTING_LAYERS[0]}", f"set max_routing_layer {ROUTING_LAYERS[1]}"]
    tcl += ["", "# CELLS BY STAGE"]
    for stage in STAGES:
        tcl.append(f"set dont_use({stage}) {tcl_list(sorted(dont_use[stage]))}")
    tcl.append(f"set clock_gate_cell {CLOCK_GATE}")
    tcl.append(f"set cts_buffers {tcl_list(tree_buffers)}")
    tcl.append(f"set cts_root_buffer {root_buffer}")
    tcl.append(f"set hold_cells {tcl_list(delays)}")
    tcl.append(f"set fill_cells {tcl_list(fills)}")
    tcl.append(f"set diode_cell {diodes[0]}")
    tcl.append(f"set tie_high {tcl_list([ties['tie_high'][0], tie_pins['tie_high']])}")
    tcl.append(f"set tie_low {tcl_list([ties['tie_low'][0], tie_pins['tie_low']])}")
    tcl += ["", "# MARGINS (ns)"]
    for stage, margin in SETUP_MARGIN.items():
        tcl.append(f"set setup_margin({stage}) {margin:.2f}")
    tcl.append(f"set hold_margin {HOLD_MARGIN:.2f}")
    tcl.append(f"set sram_clock_lead {sram_clock_lead:.2f}")
    tcl += ["", "# WIRE ESTIMATES (kohm and pF per um)",
            "# Every stage calls this once the technology LEF and the Liberty files are read. Metal2 to",
            "# Metal5 and the signal wire values are the platform's correlation fit, the rest the technology",
            "# LEF. The clock wire value is the layer values weighted by this block's routed clock wire.",
            "proc apply_wire_estimates {} {"]
    for name, (resistance, capacitance) in rc.items():
        tcl.append(f"  set_layer_rc -layer {name} -resistance {resistance:.6g} -capacitance {capacitance:.6g} ;# {sources[name]}")
    for name, resistance in vias.items():
        tcl.append(f"  set_layer_rc -via {name} -resistance {resistance:.6g}")
    for kind in ("signal", "clock"):
        resistance, capacitance = wires[kind]
        tcl.append(f"  set_wire_rc -{kind} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    tcl.append("}")
    tcl += ["", "# VIA RESISTANCE FOR EXTRACTION (ohm a cut)",
            "# The estimates above set the platform's fitted via values on the technology, and extraction",
            "# reads the technology's. Those are a tenth of the LEF's, which sign-off extracts with, and on",
            "# 4 mm nets across the macro rows they halved the slew. Each stage that extracts puts the LEF's",
            "# values back first.",
            "proc apply_extraction_vias {} {",
            f"  foreach {{layer ohms}} {{{' '.join(f'{name} {value:g}' for name, value in cut_resistances(tech_lef).items())}}} {{",
            "    [[ord::get_db_tech] findLayer $layer] setResistance $ohms",
            "  }",
            "}"]
    (out / "setup.tcl").write_text("\n".join(tcl) + "\n")

    mk = [f"# {stamp}", "", "# KIT FILES", f"TECH_LEF := {tech_lef}", f"CELL_LEF := {cell_lef}",
          f"MACRO_LEFS := {' '.join(str(path) for path in macro_lefs)}"]
    for role, paths in liberty.items():
        mk.append(f"LIBERTY_{role.upper()} := {' '.join(str(path) for path in paths)}")
    mk += ["", "# CELLS BY STAGE"]
    for stage in STAGES:
        mk.append(f"DONT_USE_{stage.upper()} := {' '.join(sorted(dont_use[stage]))}")
    mk += [f"CLOCK_GATE_CELL := {CLOCK_GATE}", f"CTS_BUFFERS := {' '.join(tree_buffers)}",
           f"CTS_ROOT_BUFFER := {root_buffer}", f"HOLD_CELLS := {' '.join(delays)}",
           f"FILL_CELLS := {' '.join(fills)}", f"DIODE_CELL := {diodes[0]}",
           f"MIN_ROUTING_LAYER := {ROUTING_LAYERS[0]}", f"MAX_ROUTING_LAYER := {ROUTING_LAYERS[1]}",
           "", "# MARGINS (ns)"]
    for stage, margin in SETUP_MARGIN.items():
        mk.append(f"SETUP_MARGIN_{stage.upper()} := {margin:.2f}")
    mk.append(f"HOLD_MARGIN := {HOLD_MARGIN:.2f}")
    mk.append(f"SRAM_CLOCK_LEAD := {sram_clock_lead:.2f}")
    (out / "setup.mk").write_text("\n".join(mk) + "\n")

    # Every kit file read goes into the list, so that a change of the kit redoes the set-up
    inputs = [tech_lef, cell_lef, *macro_lefs, *sum(liberty.values(), []), platform / "setRC.tcl",
              kit / "libs.tech" / "librelane" / "sg13g2_stdcell" / "synth_exclude.cells",
              kit / "libs.tech" / "librelane" / "sg13g2_stdcell" / "pnr_exclude.cells"]
    (out / "kit_files.txt").write_text("".join(f"{path}\n" for path in inputs))


if __name__ == "__main__":
    main()
