#!/usr/bin/env python3
"""Switching activity of a gate-level netlist under a testbench, written as SAIF for the power engine."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from core_period import core_period_ns  # noqa: E402

BENCHES = {
    "workload": {"top": "whakatane_ldl_tb", "file": ROOT / "tb" / "whakatane_ldl_tb.sv",
                 "plusargs": ["+test=workload", f"+period_ns={core_period_ns():g}"]},
    "idle": {"top": "idle_tb", "file": ROOT / "tests" / "idle" / "idle_tb.sv", "plusargs": []},
}
DUT_INSTANCE = "dut"
TICKS_PER_NS = 1000

NET_ENTRY = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\))+)\)$")
INSTANCE_LINE = re.compile(r"^\(INSTANCE (\S+)$")
HEADER_LINE = re.compile(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*")
TIMESCALE_LINE = re.compile(r"^\(TIMESCALE (1|10|100) (s|ms|us|ns|ps|fs)\)$")
DURATION_LINE = re.compile(r"^\(DURATION (\d+)\)$")
UNIT_SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
CONSTANT = re.compile(r"^\d*'[bh]([01])$")


class CheckError(Exception):
    pass


def require(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what}: {path}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    # The power engine matches instance names literally against the layout's own names, which
    # keep brackets escaped and dots plain. A '/' would split the name, and no cell has one.
    if "/" in name:
        raise CheckError(f"name {name} has a '/', which the SAIF reader takes as a divider")
    return re.sub(r"([\[\]])", r"\\\1", name)


# The command runs in a process group of its own, which a time-out ends as a whole
def run_group(command, log, timeout, environment):
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                       start_new_session=True)
        except FileNotFoundError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"time-out after {timeout} s, see {log}")


# MODELS
def kit_models(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    srams = kit / "sg13g2_sram" / "verilog"
    primitives = [cells / "sg13g2_udp.v"]
    libraries = [cells / "sg13g2_stdcell.v", srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                 *[srams / f"{macro}.v" for macro in macros]]
    for path in primitives + libraries:
        require(path, "kit model")
    return primitives, libraries


def module_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            name, _, body = match.groups()
            widths = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?"
                                           r"(?:\[(\d+)\s*:\s*(\d+)\]\s*)?([\w\s,]+?)\s*;", body):
                msb, lsb = declaration.group(2), declaration.group(3)
                for port in declaration.group(4).split(","):
                    widths[port.strip()] = (int(msb), int(lsb)) if msb is not None else None
            ports[name] = widths
    return ports


# NETLIST
def read_netlist(path, models):
    require(path, "netlist")
    text = Path(path).read_text(errors="replace")
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flat module, found {len(modules)}")
    # A plain alias of a port to a net carries the net's own waveform, which the simulation
    # records under both names; any other assign is refused
    for assignment in re.finditer(r"^\s*assign\b.*$", text, re.M):
        if not re.fullmatch(r"\s*assign\s+[\w\[\]]+\s*=\s*[\w\[\]]+\s*;\s*", assignment.group(0)):
            raise CheckError(f"{path}: assign statement not handled: {assignment.group(0).strip()}")
    top = modules[0]
    top_ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        msb, lsb, name = declaration.group(2), declaration.group(3), declaration.group(4)
        top_ports[name] = (int(msb), int(lsb)) if msb is not None else None
    if not top_ports:
        raise CheckError(f"{path}: no port list")

    instances = {}
    unknown = set()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell == "module":
            continue
        if cell not in models:
            unknown.add(cell)
            continue
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if pin not in models[cell]:
                raise CheckError(f"{path}: {name} ({cell}) has no pin {pin}")
            expression = expression.strip()
            if not expression:
                continue
            items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
            nets = [item.strip().lstrip("\\").strip() for item in items]
            bits = models[cell][pin]
            if bits is None:
                if len(nets) != 1:
                    raise CheckError(f"{path}: {name}.{pin} takes one bit, given {expression[:60]}")
                pins.append((pin, nets[0]))
                continue
            msb, lsb = bits
            if len(nets) != abs(msb - lsb) + 1:
                raise CheckError(f"{path}: {name}.{pin} takes {abs(msb - lsb) + 1} bits, given {len(nets)}")
            step = -1 if msb >= lsb else 1
            for offset, net in enumerate(nets):
                pins.append((f"{pin}[{msb + step * offset}]", net))
        instances[name] = (cell, pins)
    if unknown:
        raise CheckError(f"{path}: no model for cells {sorted(unknown)}")
    if not instances:
        raise CheckError(f"{path}: no cell instances")
    return top, top_ports, instances


# SIMULATION
def simulate(simulator, bench, primitives, libraries, netlist, plusargs, start_ticks, work, timeout):
    listing = work / "files.f"
    listing.write_text("".join(f"{line}\n" for line in
                               ["+define+FUNCTIONAL", f"+define+CORE_PERIOD_NS={core_period_ns():g}", *primitives, *[f"-v\n{path}" for path in libraries],
                                netlist, bench["file"]]))
    raw = work / "raw.saif"
    raw.unlink(missing_ok=True)
    environment = dict(os.environ, SIM_TOP=bench["top"], SIM_ACTIVITY=str(raw), SIM_FROM=str(start_ticks))
    log = work / "sim.log"
    started = time.monotonic()
    returncode = run_group(["bash", "-c", f'{simulator} "$@"', "simulator", str(listing), *plusargs], log,
                           timeout, environment)
    seconds = time.monotonic() - started
    lines = log.read_text(errors="replace").splitlines()
    if returncode != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"the bench did not reach BENCH PASS (simulator exit {returncode}), see {log}\n{tail}")
    require(raw, "activity file of the simulator")
    return seconds, lines


# SAIF
def read_raw(raw, bench_top):
    nets = {}
    duration = timescale = None
    scopes = []
    in_net = False
    with open(raw, errors="replace") as source:
        for number, line in enumerate(source, start=1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif scopes:
                    scopes.pop()
                continue
            if line == "(NET":
                in_net = True
                continue
            match = NET_ENTRY.match(line)
            if match:
                if scopes == [bench_top, DUT_INSTANCE]:
                    nets[unescape(match.group(1))] = match.group(2)
                continue
            match = INSTANCE_LINE.match(line)
            if match:
                scopes.append(unescape(match.group(1)))
                continue
            match = TIMESCALE_LINE.match(line)
            if match:
                timescale = (f"{match.group(1)} {match.group(2)}",
                             int(match.group(1)) * UNIT_SECONDS[match.group(2)])
                continue
            match = DURATION_LINE.match(line)
            if match:
                duration = int(match.group(1))
                continue
            if HEADER_LINE.match(line):
                continue
            raise CheckError(f"{raw}:{number}: unparsed line {line[:120]!r}")
    if scopes:
        raise CheckError(f"{raw}: {len(scopes)} scopes left open")
    if duration is None or timescale is None or duration <= 0:
        raise CheckError(f"{raw}: no DURATION or TIMESCALE")
    if not nets:
        raise CheckError(f"{raw}: no nets below {bench_top}/{DUT_INSTANCE}")
    return nets, duration, timescale


def write_saif(out, top, top_ports, instances, nets, duration, timescale):
    constant = {"0": f" (T0 {duration}) (T1 0) (TX 0) (TC 0)", "1": f" (T0 0) (T1 {duration}) (TX 0) (TC 0)"}

    def values(net):
        match = CONSTANT.match(net)
        if match:
            return constant[match.group(1)]
        if net not in nets:
            raise CheckError(f"net {net} has no activity in the simulation")
        return nets[net]

    # In a zero-delay run every pin of a net sees the net's own waveform, so each connected pin
    # takes the activity of its net
    pins = 0
    with open(out, "w") as target:
        target.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n"
                     f"(DESIGN \"{top}\")\n(PROGRAM_NAME \"netlist_activity.py\")\n(DIVIDER / )\n"
                     f"(TIMESCALE {timescale[0]})\n(DURATION {duration})\n(INSTANCE {top}\n(NET\n")
        for port, bits in top_ports.items():
            indices = [None] if bits is None else range(min(bits), max(bits) + 1)
            for bit in indices:
                name = port if bit is None else f"{port}[{bit}]"
                target.write(f"({saif_name(name)}{values(name)})\n")
                pins += 1
        target.write(")\n")
        for name, (_, connections) in instances.items():
            # A cell with no signal pin on a net (a spare diode) has no entry, since the reader
            # takes an empty net list as a syntax error
            if not connections:
                continue
            target.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, net in connections:
                target.write(f"({saif_name(pin)}{values(net)})\n")
                pins += 1
            target.write(")\n)\n")
        target.write(")\n)\n")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="workload")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the bench")
    parser.add_argument("--window-start-ns", type=float, default=80000.0, help="idle bench: window start")
    parser.add_argument("--window-ns", type=float, default=20000.0, help="idle bench: window length")
    parser.add_argument("--out", help="SAIF file to write (default WORK/activity.saif)")
    parser.add_argument("--work", help="work folder (default build/activity/BENCH)")
    parser.add_argument("--simulator", default=os.environ.get("ACTIVITY_SIM", ""),
                        help="simulator command (default $ACTIVITY_SIM)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    started = time.monotonic()
    if not args.simulator.strip():
        raise CheckError("no simulator command: set ACTIVITY_SIM (tools/tools.mk) or give --simulator")
    bench = BENCHES[args.bench]
    require(bench["file"], "testbench")
    design = json.loads((ROOT / "design.json").read_text())
    netlist = Path(args.netlist).resolve()
    require(netlist, "netlist")
    work = Path(args.work or ROOT / "build" / "activity" / args.bench).resolve()
    work.mkdir(parents=True, exist_ok=True)
    out = Path(args.out).resolve() if args.out else work / "activity.saif"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)

    # MODELS AND NETLIST
    primitives, libraries = kit_models(design["macros"])
    top, top_ports, instances = read_netlist(netlist, module_ports(libraries))
    connected = sum(len(pins) for _, pins in instances.values())
    print(f"netlist {netlist}: top {top}, {len(instances)} cells, {connected} connected pins")

    # SIMULATION
    plusargs = list(bench["plusargs"])
    start_ticks = 0
    if args.bench == "idle":
        plusargs += [f"+window_start_ns={args.window_start_ns:.3f}", f"+window_ns={args.window_ns:.3f}"]
        start_ticks = round(args.window_start_ns * TICKS_PER_NS)
    plusargs += args.plusarg
    seconds, lines = simulate(args.simulator, bench, primitives, libraries, netlist, plusargs, start_ticks, work,
                              args.timeout)
    print(f"simulation {' '.join(plusargs)}: BENCH PASS in {seconds:.0f} s")

    # WINDOW
    nets, duration, timescale = read_raw(work / "raw.saif", bench["top"])
    window_ns = duration * timescale[1] * 1e9
    if args.bench == "idle":
        bounds = {}
        for line in lines:
            match = re.fullmatch(r"IDLE WINDOW (START|END) (\S+) ns", line)
            if match:
                bounds[match.group(1)] = float(match.group(2))
        if set(bounds) != {"START", "END"}:
            raise CheckError(f"{work / 'sim.log'}: no window start and end lines")
        if abs(bounds["START"] - args.window_start_ns) > 0.001:
            raise CheckError(f"window started at {bounds['START']} ns, not at {args.window_start_ns} ns")
        # The activity must cover exactly the window that the bench printed
        if abs((bounds["END"] - bounds["START"]) - window_ns) > 0.001:
            raise CheckError(f"activity covers {window_ns:.3f} ns, the bench's window "
                             f"{bounds['END'] - bounds['START']:.3f} ns")
        print(f"idle window {bounds['START']:.3f} to {bounds['END']:.3f} ns")

    # PIN ACTIVITY
    pins = write_saif(out, top, top_ports, instances, nets, duration, timescale)
    clock = re.search(r"\(TC (\d+)\)", nets.get("core_clk", ""))
    if not clock:
        raise CheckError("no activity on core_clk")
    print(f"core_clk {int(clock.group(1)) / (duration * timescale[1]):.4g} toggles/s over {window_ns:.3f} ns")
    print(f"wrote {out}: {len(instances)} cells, {pins} pins and ports, {time.monotonic() - started:.0f} s in all")
    print(f"read_saif -scope {top} {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"netlist activity: FAIL {error}", file=sys.stderr)
        sys.exit(1)
