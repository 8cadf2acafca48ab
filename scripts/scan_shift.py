#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the laid-out netlist in Verilator."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests" / "scan" / "clock_gate_cell.sv"
CHAIN_COUNT = 16
PRBS_TAPS = {11: (11, 9), 12: (12, 11, 10, 4), 13: (13, 12, 11, 8), 14: (14, 13, 12, 2), 15: (15, 14)}
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_FLOP_INPUTS = ("D", "SCD", "SCE")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", re.S)


class CheckError(Exception):
    pass


def run(command, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}\n" + "\n".join(tail))
    return time.monotonic() - started


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")


def kit_files(setup):
    require(setup, "technology set-up")
    script = (f"source {{{setup}}}\n"
              "puts $tech_lef\nputs $cell_lef\nputs [join $macro_lefs]\nputs [join $liberty(typical)]\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot read {setup}: {error}")
    words = result.stdout.splitlines()
    if result.returncode != 0 or len(words) != 4:
        raise CheckError(f"cannot read {setup}: {result.stderr.strip()}")
    tech_lef, cell_lef, macro_lefs, liberty = words
    files = {"tech_lef": tech_lef, "cell_lef": cell_lef,
             "macro_lefs": macro_lefs.split(), "liberty": liberty.split()}
    for path in [tech_lef, cell_lef, *files["macro_lefs"], *files["liberty"]]:
        require(path, "kit file")
    return files


def read_chains(path):
    require(path, "chain list")
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "domain", "instance"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, {"domain": fields[2], "instances": []})
            if members["domain"] != fields[2] or position != len(members["instances"]):
                raise CheckError(f"{path}:{number}: chain {chain} out of order or mixes domains")
            members["instances"].append(fields[3])
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    return chains


def write_netlist(def_file, kit, work):
    require(def_file, "layout DEF")
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(
        f"read_lef {{{kit['tech_lef']}}}\n"
        f"read_lef {{{kit['cell_lef']}}}\n"
        + "".join(f"read_lef {{{lef}}}\n" for lef in kit["macro_lefs"])
        + f"read_def {{{Path(def_file).resolve()}}}\n"
        f"write_verilog {{{netlist}}}\n")
    seconds = run(["openroad", "-threads", "4", "-no_init", "-no_splash", "-exit", str(script)],
                  work / "write_netlist.log", timeout=900)
    log = (work / "write_netlist.log").read_text(errors="replace")
    if re.search(r"\[ERROR|^Error", log, re.M) or not netlist.is_file():
        raise CheckError(f"netlist not written, see {work / 'write_netlist.log'}")
    print(f"netlist from {def_file} in {seconds:.0f} s")
    return netlist


def write_cell_models(kit, work):
    # Cells come from the standard-cell Liberty; the SRAMs stay empty, since they are held
    # disabled in scan mode and sit on no chain
    cells = work / "cells.v"
    macros = work / "macros.v"
    standard, *sram = kit["liberty"]
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {standard}; write_verilog -noattr {cells}"],
        work / "cells.log", timeout=300)
    run(["yosys", "-q", "-p", "; ".join([f"read_liberty -lib {lib}" for lib in sram])
         + f"; write_verilog -noattr -blackboxes {macros}"], work / "macros.log", timeout=300)
    return [cells, macros]


def pin_directions(kit):
    directions = {}
    for path in [kit["cell_lef"], *kit["macro_lefs"]]:
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = directions.setdefault(words[1], {})
            elif master is not None and words[:1] == ["PIN"]:
                pin = words[1].split("[")[0]
            elif master is not None and pin is not None and words[:1] == ["DIRECTION"]:
                master[pin] = words[1].rstrip(";")
                pin = None
    if not directions:
        raise CheckError("no cells in the kit's LEF files")
    return directions


def net_names(value):
    value = value.strip()
    if value.startswith("{") and value.endswith("}"):
        value = value[1:-1]
    return [name.strip().replace("\\", "") for name in value.split(",") if name.strip()]


def scan_flops(text, directions, listed):
    """Scan flops of the netlist, those among them that are spares by their connections, and the
    listed ones that look like spares joined to a chain."""
    instances = []
    drivers = {}
    loads = {}
    output_nets = {}
    outputs = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        kind, high, low, name = match.groups()
        bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else [None]
        for bit in bits:
            port = name if bit is None else f"{name}[{bit}]"
            if kind == "input":
                drivers.setdefault(port, set()).add("port")
            else:
                outputs.add(port)
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        drivers.setdefault(match.group(1).replace("\\", ""), set()).add("assign")
        loads.setdefault(match.group(2).replace("\\", ""), []).append(("assign", match.group(1).replace("\\", ""), None))
    for master, name, body in INSTANCE.findall(text):
        if master not in directions:
            continue
        name = name.replace("\\", "")
        pins = {pin: net_names(value) for pin, value in CONNECTION.findall(body)}
        for pin, nets in pins.items():
            for net in nets:
                if directions[master].get(pin) == "OUTPUT":
                    drivers.setdefault(net, set()).add(master)
                    output_nets.setdefault(name, []).append(net)
                else:
                    loads.setdefault(net, []).append((master, name, pin))
        if re.match(r"sg13g2_sdf", master):
            instances.append((name, master, pins))
    ties = {net for net, masters in drivers.items() if masters <= TIE_MASTERS}

    def scan_only(net, depth=0):
        if net in outputs and not net.startswith("scan_out"):
            return False
        for master, name, pin in loads.get(net, []):
            if master == "assign":
                if not name.startswith("scan_out"):
                    return False
            elif re.match(r"sg13g2_sdf", master) and pin == "SCD":
                continue
            elif re.match(r"sg13g2_(buf|dlygate|inv)_", master) and depth < 16:
                if not all(scan_only(out, depth + 1) for out in output_nets.get(name, [])):
                    return False
            else:
                return False
        return True

    flops = set()
    spares = set()
    stitched = set()
    for name, master, pins in instances:
        flops.add(name)
        tied = all(pins.get(pin) and all(net in ties for net in pins[pin]) for pin in SPARE_FLOP_INPUTS)
        open_outputs = not any(pins.get(pin) for pin, direction in directions[master].items()
                               if direction == "OUTPUT")
        if tied and open_outputs:
            spares.add(name)
        elif name in listed and pins.get("D") and all(net in ties for net in pins["D"]) \
                and all(scan_only(net) for pin, direction in directions[master].items()
                        if direction == "OUTPUT" for net in pins.get(pin, [])):
            stitched.add(name)
    return flops, spares, stitched


def netlist_cells(netlist):
    text = Path(netlist).read_text(errors="replace")
    return set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", text, re.M))


def prbs(degree, seed, length):
    taps = PRBS_TAPS[degree]
    state = seed
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (degree - tap)) & 1
        state = (state >> 1) | (feedback << (degree - 1))
    return bits


def make_stimulus(lengths):
    longest = max(lengths.values())
    degree = next(d for d in sorted(PRBS_TAPS) if (1 << d) - 1 > longest)
    sequence_length = (1 << degree) - 1
    walk_length = longest + 8
    cycles = sequence_length + walk_length + longest + 4
    streams = {}
    for chain in lengths:
        bits = prbs(degree, 1 + 97 * chain, sequence_length)
        bits += [(index // 2) % 2 for index in range(walk_length)]
        bits += [0] * (cycles - len(bits))
        streams[chain] = bits
    words = [sum(streams[chain][cycle] << chain for chain in streams) for cycle in range(cycles)]
    return words, cycles, degree


def build(sources, work, jobs):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--timescale", "1ns/1ps", "-CFLAGS", "-O1", "--Mdir", str(objects), "-o", "scan_shift_tb", *map(str, sources)]
    seconds = run(command, work / "build.log", timeout=2400)
    print(f"Verilator build in {seconds:.0f} s")
    return objects / "scan_shift_tb"


def simulate(binary, stimulus, cycles, work):
    log = work / "shift.log"
    seconds = run([str(binary), f"+stimulus={stimulus}", f"+cycles={cycles}"], log, timeout=1200)
    print(f"simulation of {cycles} shift cycles in {seconds:.0f} s")
    outputs = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([0-9a-fA-F]{4}) ([0-9a-fA-FxXzZ]{4})", line)
        if match:
            if int(match.group(1)) != len(outputs):
                raise CheckError(f"{log}: cycle {match.group(1)} out of order")
            if re.search(r"[xXzZ]", match.group(3)):
                raise CheckError(f"{log}: unknown scan output at cycle {match.group(1)}")
            outputs.append((int(match.group(2), 16), int(match.group(3), 16)))
        elif line == f"SHIFT DONE {cycles}":
            done = True
        elif re.match(r"- (Verilator: |S i m u l a t i o n |\S+:\d+: Verilog \$finish$)", line):
            continue
        else:
            raise CheckError(f"{log}: unparsed line {line!r}")
    if not done or len(outputs) != cycles:
        raise CheckError(f"{log}: {len(outputs)} of {cycles} cycles reported")
    return outputs


def check_chain(chain, length, outputs, window):
    applied = [(word >> chain) & 1 for word, _ in outputs]
    seen = [(word >> chain) & 1 for _, word in outputs]
    misses = [cycle for cycle in range(length, len(outputs)) if seen[cycle] != applied[cycle - length]]
    if not misses:
        return True, "ok"
    found = [delay for delay in range(1, len(outputs) - window)
             if all(seen[cycle] == applied[cycle - delay] for cycle in range(delay, delay + window))]
    found_text = f"pattern seen after {found[0]} cycles" if found else "pattern never seen"
    return False, f"{len(misses)} wrong bits, first at cycle {misses[0]}, {found_text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed layout")
    source.add_argument("--netlist", help="gate-level netlist written from the layout")
    parser.add_argument("--chains", required=True, help="chain list of the scan stitch")
    parser.add_argument("--setup", default=str(ROOT / "build" / "tech" / "setup.tcl"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scan"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (HARNESS, CLOCK_GATE_MODEL):
        require(path, "harness file")

    chains = read_chains(args.chains)
    lengths = {chain: len(entry["instances"]) for chain, entry in chains.items()}
    kit = kit_files(args.setup)
    netlist = write_netlist(args.def_file, kit, work) if args.def_file else Path(args.netlist).resolve()
    require(netlist, "netlist")

    # Every chained instance must be a scan flop of the netlist, and every scan flop but the spares
    # must be chained
    text = netlist.read_text(errors="replace")
    listed = {name.replace("\\", "") for entry in chains.values() for name in entry["instances"]}
    flops, spares, stitched = scan_flops(text, pin_directions(kit), listed)
    missing = sorted(listed - flops)
    unchained = sorted(flops - spares - listed)
    chained_spares = sorted((spares & listed) | stitched)
    if missing or unchained or chained_spares:
        raise CheckError(f"chain list and netlist disagree: {len(missing)} listed flops missing from the "
                         f"netlist {missing[:3]}, {len(unchained)} scan flops on no chain {unchained[:3]}, "
                         f"{len(chained_spares)} spare flops on a chain {chained_spares[:3]}")
    print(f"{len(flops)} scan flops, {len(spares)} spare flops found off the chains by their connections, "
          f"none on a chain")

    models = write_cell_models(kit, work)
    modelled = set()
    for model in models:
        modelled |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    modelled.add("sg13g2_slgcp_1")
    missing = netlist_cells(netlist) - modelled
    if missing:
        raise CheckError(f"no model for cells {sorted(missing)}")

    words, cycles, degree = make_stimulus(lengths)
    stimulus = work / "stimulus.hex"
    stimulus.write_text("".join(f"{word:04x}\n" for word in words))
    binary = build([*models, CLOCK_GATE_MODEL, netlist, HARNESS], work, args.jobs)
    outputs = simulate(binary, stimulus, cycles, work)

    window = (1 << degree) - 1
    failures = 0
    print(f"{'chain':>5}  {'domain':<10}  {'length':>6}  result")
    for chain in sorted(chains):
        passed, detail = check_chain(chain, lengths[chain], outputs, window)
        failures += not passed
        print(f"{chain:>5}  {chains[chain]['domain']:<10}  {lengths[chain]:>6}  "
              f"{'PASS' if passed else 'FAIL'} {detail}")
    print(f"PRBS{degree} of {window} bits and a 0011 walk of {max(lengths.values()) + 8} bits, "
          f"{cycles} cycles, {time.monotonic() - started:.0f} s in all")
    if failures:
        print(f"scan shift: {failures} of {len(chains)} chains FAIL")
        return 1
    print(f"scan shift: all {len(chains)} chains PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL {error}", file=sys.stderr)
        sys.exit(1)
