#!/usr/bin/env python3
"""Compares two releases' abstracts or timing views, and checks a timing view against the port budgets."""
import argparse
import fnmatch
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"compare_views: {message}")


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# LEF

def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": set()}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            macro["size"] = (words[1], words[3])
        elif key == "PIN" and pin is None:
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": set(), "antenna": []}
        elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE" and pin is not None:
            macro["pins"][pin]["use"] = words[1]
        elif key.startswith("ANTENNA") and pin is not None:
            macro["pins"][pin]["antenna"].append(" ".join(words))
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [w for w in words[1:] if w != ";"]
            if len(values) != 4:
                fail(f"{path}:{number}: unread RECT line")
            shape = (layer,) + tuple(f"{float(v):.3f}" for v in values)
            if pin is not None:
                macro["pins"][pin]["shapes"].add(shape)
            elif in_obs:
                macro["obs"].add(shape)
    if macro["size"] is None or not macro["pins"]:
        fail(f"{path} has no SIZE or no PIN")
    for name, pin in macro["pins"].items():
        if pin["direction"] is None:
            fail(f"{path}: pin {name} has no DIRECTION")
    return macro


def compare_lef(old_path, new_path, new_outline):
    old = read_lef(old_path)
    new = read_lef(new_path)
    faults = []
    # On a new outline the pins move and the die changes, so only names, directions and use count
    fields = ("direction", "use") if new_outline else ("direction", "use", "shapes")
    if old["size"] != new["size"] and not new_outline:
        faults.append(f"size {old['size']} against {new['size']}")
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            faults.append(f"pin {name} missing")
            continue
        if name not in old["pins"]:
            faults.append(f"pin {name} added")
            continue
        for field in fields:
            if old["pins"][name][field] != new["pins"][name][field]:
                faults.append(f"pin {name} {field} differs")
    print(f"LEF size {old['size'][0]} x {old['size'][1]} um before, {new['size'][0]} x {new['size'][1]} um after, "
          f"{len(new['pins'])} pins, {sum(len(p['shapes']) for p in new['pins'].values())} pin shapes")
    antenna = sum(1 for name in set(old["pins"]) & set(new["pins"])
                  if old["pins"][name]["antenna"] != new["pins"][name]["antenna"])
    print(f"LEF antenna figures: {antenna} pins differ")
    obs_old, obs_new = old["obs"], new["obs"]
    print(f"LEF obstructions: {len(obs_old)} and {len(obs_new)} shapes, {len(obs_old ^ obs_new)} differ")
    for fault in faults[:20]:
        print(f"DIFF {fault}")
    compared = "names, directions and use" if new_outline else "names, directions, use and shapes"
    print(f"LEF pins ({compared}): {'SAME' if not faults else 'DIFFER'} ({len(faults)} differences)")
    return not faults


# LIBERTY

def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    statement = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*)\s*(\(([^()]*)\))?\s*(:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|\{|;)|\s*\}\s*;?|\s+', re.S)
    while position < len(text):
        match = statement.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unread Liberty text '{text[position:position + 40]}'")
        position = match.end()
        whole = match.group(0).strip()
        if not whole:
            continue
        if whole.startswith("}"):
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
            continue
        name, arguments, value, ending = match.group(1), match.group(3), match.group(5), match.group(4)
        if ending == "{":
            group = {"kind": name, "name": (arguments or "").strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif value is not None:
            stack[-1]["attrs"][name] = value.strip().strip('"')
        else:
            stack[-1]["attrs"][name] = arguments or ""
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_view(path):
    """Pins with their direction, and every table of every timing group. The view writer puts
    a group's early times in a copy of it with an sdf_cond, so that copy is an arc of its own."""
    root = parse_liberty(path)
    if len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        fail(f"{path} holds no single library")
    library = root["groups"][0]
    for unit, wanted in (("time_unit", "1ns"), ("capacitive_load_unit", "1,pF")):
        if library["attrs"].get(unit, "").replace(" ", "") != wanted:
            fail(f"{path}: {unit} is not {wanted}")
    templates = {g["name"]: g["attrs"] for g in library["groups"] if g["kind"].endswith("_template")}
    cells = [g for g in library["groups"] if g["kind"] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    view = {"pins": {}, "clocks": set(), "tables": {}}

    def visit(group, pin, direction):
        for child in group["groups"]:
            if child["kind"] in ("pin", "bus", "bundle"):
                child_direction = child["attrs"].get("direction", direction)
                if child["kind"] == "pin":
                    if child_direction not in ("input", "output", "inout"):
                        fail(f"{path}: pin {child['name']} has no direction")
                    view["pins"][child["name"]] = child_direction
                    if child["attrs"].get("clock") == "true":
                        view["clocks"].add(child["name"])
                visit(child, child["name"], child_direction)
            elif child["kind"] == "timing":
                attrs = child["attrs"]
                key = (pin, attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"),
                       attrs.get("timing_sense", ""), "early" if "sdf_cond" in attrs else "late")
                for table in child["groups"]:
                    values = table["attrs"].get("values")
                    if values is None:
                        continue
                    if table["name"] != "scalar" and table["name"] not in templates:
                        fail(f"{path}: table of {key} uses the unknown template {table['name']}")
                    layout = dict(templates.get(table["name"], {}))
                    layout.update({k: v for k, v in table["attrs"].items() if k.startswith("index_")})
                    view["tables"][key + (table["kind"],)] = (numbers(values), layout)

    visit(cells[0], "", None)
    if not view["tables"]:
        fail(f"{path} has no timing arc")
    return view


def table_value(values, layout, load_pf, where):
    """The table's value at an ideal input slew and, for a delay, at the given load."""
    variables = [layout.get("variable_1"), layout.get("variable_2")]
    indexes = [numbers(layout.get("index_1", "")), numbers(layout.get("index_2", ""))]
    if variables[0] is None:
        if len(values) != 1:
            fail(f"{where}: scalar table with {len(values)} values")
        return values[0]
    columns = len(indexes[1]) if variables[1] else 1
    rows = len(indexes[0])
    if rows * columns != len(values):
        fail(f"{where}: {len(values)} values for a table of {rows} x {columns}")
    grid = [values[row * columns:(row + 1) * columns] for row in range(rows)]
    transitions = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
    for axis, variable in enumerate(variables):
        if variable is None or variable in transitions:
            continue
        if variable != "total_output_net_capacitance":
            fail(f"{where}: table variable {variable} is not read")
        points = indexes[axis]
        line = grid[0] if axis == 1 else [row[0] for row in grid]
        if len(points) == 1:
            return line[0]
        upper = next((i for i, point in enumerate(points) if point >= load_pf), len(points) - 1)
        upper = min(max(upper, 1), len(points) - 1)
        x0, x1 = points[upper - 1], points[upper]
        return line[upper - 1] + (line[upper] - line[upper - 1]) * (load_pf - x0) / (x1 - x0)
    return grid[0][0]


def compare_lib(old_path, new_path, tolerance_ns, added_pins):
    old_view = read_view(old_path)
    new_view = read_view(new_path)
    faults = []
    for name in sorted(set(old_view["pins"]) | set(new_view["pins"])):
        before, after = old_view["pins"].get(name), new_view["pins"].get(name)
        if before != after:
            faults.append(f"port {name}: {before or 'missing'} before, {after or 'missing'} after")
    print(f"Liberty ports: {len(old_view['pins'])} before, {len(new_view['pins'])} after, "
          f"{len(faults)} differ in name or direction")

    old, new = old_view["tables"], new_view["tables"]
    missing = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    unexpected = [key for key in added if key[0] not in added_pins and key[1] not in added_pins]
    for pin in added_pins:
        roles = {key[2].split("_")[0] for key in new if key[0] == pin}
        if not {"setup", "hold"} <= roles:
            faults.append(f"{pin} lacks a setup or hold arc")
    deltas = []
    resized = 0
    for key in sorted(set(old) & set(new)):
        old_values, new_values = old[key][0], new[key][0]
        if len(old_values) != len(new_values):
            # The view writer chooses each table's index points, so such a table is compared
            # only by its range
            resized += 1
            deltas.append((max(new_values) - max(old_values), key))
            continue
        worst = max((b - a for a, b in zip(old_values, new_values)), key=abs)
        deltas.append((worst, key))
    deltas.sort(key=lambda item: -abs(item[0]))
    tables = {}
    for worst, key in deltas:
        tables.setdefault(key[-1], []).append(worst)
    arcs_old = {key[:-1] for key in old}
    arcs_new = {key[:-1] for key in new}
    print(f"Liberty arcs: {len(arcs_old)} before, {len(arcs_new)} after ({len(old)} and {len(new)} tables), "
          f"{len(missing)} tables missing, {len(added)} added ({len(added) - len(unexpected)} of them on "
          f"{' '.join(added_pins) or 'a named pin'}), {resized} with other index points "
          "(compared by their largest value)")
    for kind in sorted(tables):
        values = tables[kind]
        print(f"  {kind:<22} {len(values):>5} tables, largest change {max(values, key=abs):+.4f} ns, "
              f"mean {sum(values) / len(values):+.4f} ns")
    for worst, key in deltas[:8]:
        print(f"  {worst:+.4f} ns  {key[0]} from {key[1]} ({key[2]}, {key[4]}, {key[5]})")
    for key in sorted({key[:-1] for key in added if key not in unexpected}):
        print(f"  added arc: {key[0]} from {key[1]} ({key[2]}, {key[4]})")
    for key in missing[:20]:
        faults.append(f"arc missing: {key}")
    for key in unexpected[:20]:
        faults.append(f"arc added: {key}")
    within = tolerance_ns is None or all(abs(w) <= tolerance_ns for w, _ in deltas)
    if not within:
        faults.append(f"a table changes by more than {tolerance_ns} ns")
    for fault in faults:
        print(f"DIFF {fault}")
    if missing or unexpected:
        verdict = "SETS DIFFER"
    elif added:
        verdict = f"SAME SET and the arcs of {' '.join(added_pins)}"
    else:
        verdict = "SAME SET"
    print(f"Liberty arcs: {verdict}" + ("" if tolerance_ns is None else f", {'within' if within else 'beyond'} {tolerance_ns} ns"))
    return not faults, new_view


# PORT BUDGETS

def read_limits(paths):
    clocks, ports = [], []
    for path in paths:
        try:
            limits = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {path}: {error}")
        timing = limits.get("timing", {})
        clocks += timing.get("clock", [])
        ports += timing.get("port", [])
    if not clocks or not ports:
        fail(f"no [[timing.clock]] or [[timing.port]] in {' '.join(paths)}")
    return clocks, ports


def matches(entry, name, mode):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    return mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(name, pattern) for pattern in names)


def check_budgets(view, path, limit_paths, mode):
    """Each arc counts from the clock edge at the block's pin, and a budget from the mean clock
    arrival at the port registers. The view's latest clock tree path of the related clock stands
    for that arrival. A setup arc S of an input with budget B needs L + B + S within the period
    less the setup uncertainty, and a hold arc H needs H within L + Bmin less the hold
    uncertainty. An output's late clock-to-output time D needs D - L + B within the period less
    the setup uncertainty, and its early one d needs d - L + Bmin at least the hold uncertainty.
    Arcs are read at an ideal slew and, for outputs, at the limits' port load."""
    clock_entries, port_entries = read_limits(limit_paths)
    tables = view["tables"]
    load = next((entry["load_ff"] for entry in port_entries if "load_ff" in entry), None)
    if load is None:
        fail("no load_ff in the limits")

    def value(key, kinds, pick):
        found = [table_value(*tables[key + (kind,)], load / 1000.0, f"{path} {key}")
                 for kind in kinds if key + (kind,) in tables]
        if not found:
            fail(f"{path}: arc {key} has none of the tables {' '.join(kinds)}")
        return pick(found)

    clocks = {}
    for clock in view["clocks"]:
        entry = next((e for e in clock_entries if matches(e, clock, mode)), None)
        if entry is None:
            fail(f"no [[timing.clock]] for {clock} in mode {mode}")
        tree = [key for key in {key[:-1] for key in tables} if key[0] == clock and key[2] == "max_clock_tree_path"]
        if len(tree) != 1:
            fail(f"{path}: {clock} has {len(tree)} max_clock_tree_path arcs, wanted one")
        hold_uncertainty, setup_uncertainty = entry["uncertainty_ns"]
        clocks[clock] = {"period": entry["period_ns"], "setup": setup_uncertainty, "hold": hold_uncertainty,
                         "insertion": value(tree[0], ("cell_rise",), max)}

    results = []
    unbudgeted = set()
    for key in sorted({key[:-1] for key in tables}):
        pin, related, kind, _, early_late = key
        if pin in view["clocks"]:
            if kind == "minimum_period":
                period = value(key, ("rise_constraint", "fall_constraint"), max)
                results.append((clocks[pin]["period"] - period, pin, "minimum period", period))
            continue
        direction = view["pins"][pin]
        field = "input_ns" if direction == "input" else "output_ns"
        budgets = [entry[field] for entry in port_entries if field in entry and matches(entry, pin, mode)]
        if not budgets:
            unbudgeted.add(pin)
            continue
        if related not in clocks:
            fail(f"{path}: arc {key} is related to {related or 'no pin'}, which is no clock of the view")
        clock = clocks[related]
        low = min(budget[0] for budget in budgets)
        high = max(budget[1] for budget in budgets)
        period, insertion = clock["period"], clock["insertion"]
        constraints = ("rise_constraint", "fall_constraint")
        if direction == "input" and kind in ("setup_rising", "recovery_rising"):
            setup = value(key, constraints, max)
            results.append((period - clock["setup"] - insertion - high - setup, pin, f"setup to {related}", setup))
        elif direction == "input" and kind in ("hold_rising", "removal_rising"):
            hold = value(key, constraints, max)
            results.append((insertion + low - clock["hold"] - hold, pin, f"hold to {related}", hold))
        elif direction == "output" and kind == "rising_edge" and early_late == "late":
            delay = value(key, ("cell_rise", "cell_fall"), max)
            results.append((period - clock["setup"] - high - (delay - insertion), pin, f"late from {related}", delay))
        elif direction == "output" and kind == "rising_edge":
            delay = value(key, ("cell_rise", "cell_fall"), min)
            results.append((delay - insertion + low - clock["hold"], pin, f"early from {related}", delay))
        else:
            fail(f"{path}: no budget rule for the {kind} arc of {direction} {pin}")

    results.sort()
    over = [result for result in results if result[0] < 0]
    insertions = ", ".join(f"{name} {clock['insertion']:.3f} ns" for name, clock in sorted(clocks.items()))
    print(f"Budgets ({mode}): {len(results)} arcs on {len({r[1] for r in results})} pins, clock tree paths {insertions}, "
          f"{len(unbudgeted)} ports without a budget in this mode ({' '.join(sorted(unbudgeted)) or 'none'})")
    for slack, pin, what, figure in results[:6]:
        print(f"  {slack:+.3f} ns  {pin} {what} ({figure:.3f} ns)")
    for slack, pin, what, figure in over[:20]:
        print(f"DIFF {pin} over budget by {-slack:.3f} ns ({what}, {figure:.3f} ns)")
    print(f"Budgets ({mode}): {'WITHIN' if not over else 'OVER'} ({len(over)} arcs over)")
    return not over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("lef", "lib"))
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--new-outline", action="store_true",
                        help="compare pin names, directions and use alone (lef)")
    parser.add_argument("--tolerance-ns", type=float, help="largest change of any table value (lib)")
    parser.add_argument("--added-pin", action="append", default=[],
                        help="pin whose arcs the new view may add, and must time by setup and hold (lib)")
    parser.add_argument("--limits", action="append", default=[], help="sign-off limits with port budgets (lib)")
    parser.add_argument("--mode", help="the views' mode, for the budgets (lib)")
    args = parser.parse_args()
    if bool(args.limits) != bool(args.mode):
        parser.error("--limits and --mode go together")
    if args.kind == "lef":
        same = compare_lef(args.old, args.new, args.new_outline)
    else:
        same, view = compare_lib(args.old, args.new, args.tolerance_ns, args.added_pin)
        if args.limits:
            same = check_budgets(view, args.new, args.limits, args.mode) and same
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
