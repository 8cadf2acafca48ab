#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("slow", "fast")
MODES = ("func=constraints/func.sdc", "shift=constraints/shift.sdc")
REVISION = re.compile(r'^\s*revision\s*:\s*"\$Revision:\s*([\w.]+)\s*\$"\s*;', re.M)
SETUP_LIBERTY = re.compile(r"^set liberty\((\w+)\) \{([^}]*)\}", re.M)
CELL_LIBRARY = re.compile(r"^sg13g2_stdcell_\w+\.lib$")
WORST_PATHS = 50
COMPARED = 20

SESSION_TCL = """\
# LIBRARIES AND NETLIST
foreach file {{{libraries}}} {{
  read_liberty $file
}}
read_verilog {netlist}
link_design {top}

# SIGN-OFF PARASITICS
# The SPEF is read ahead of the constraints, because the SDC picks its port reference register
# from the propagated clock arrivals
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}

# ANNOTATION
# Only drivers that load nothing may go without parasitics (unused macro outputs and the spare
# cells' open outputs, which are on no net)
with_output_to_variable annotation {{report_parasitic_annotation -report_unannotated}}
set section none
set counts {{}}
set unloaded 0
set loaded 0
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^Found (\\d+) (partially )?unannotated drivers}} $line -> count partially]}} {{
    set section [expr {{$partially eq "" ? "full" : "partial"}}]
    dict set counts $section $count
    continue
  }}
  if {{$section ne "full" || ![regexp {{^\\s+(\\S+)$}} $line -> name]}} {{
    continue
  }}
  set driver [get_pins -quiet $name]
  if {{[llength $driver] == 0}} {{
    set driver [get_ports -quiet $name]
  }}
  if {{[llength $driver] != 1}} {{
    error "unannotated driver $name not in the netlist"
  }}
  set net [get_nets -quiet -of_objects $driver]
  set loads {{}}
  if {{[llength $net] == 1 && $net ne "NULL"}} {{
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \\
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }}
  if {{[llength $loads] == 0}} {{
    incr unloaded
  }} else {{
    incr loaded
    puts "UNANNOTATED LOADED $name"
  }}
}}
if {{![dict exists $counts full] || ![dict exists $counts partial]}} {{
  error "no annotation report"
}}
puts "ANNOTATION [dict get $counts full] [dict get $counts partial] $unloaded $loaded"

# WORST SLACK
foreach {{check delay}} {{setup max hold min}} {{
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "WORST %s %.6f %s %s" $check [get_property $worst slack] \\
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}}

# WORST SETUP PATHS
if {{{write_paths}}} {{
  set file [open {paths} w]
  set rank 0
  set path_ends [find_timing_paths -path_delay max -group_path_count {worst_paths} -endpoint_path_count 1 \\
    -sort_by_slack]
  foreach path_end [lrange $path_ends 0 {last}] {{
    incr rank
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    foreach point [get_property $path_end points] {{
      set pin [get_property $point pin]
      set cell port
      if {{![$pin is_top_level_port]}} {{
        set cell [get_property [$pin instance] ref_name]
      }}
      puts $file [join [list $rank $endpoint [format %.6f $slack] [get_full_name $pin] $cell \\
        [format %.6f [get_property $point arrival]]] "\\t"]
    }}
  }}
  close $file
}}
puts "SESSION DONE"
"""


class CheckError(Exception):
    pass


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} missing: {path}")
    return os.path.abspath(path)


def setup_liberty(tech_setup):
    with open(require_file(tech_setup, "technology setup")) as setup:
        found = {corner: files.split() for corner, files in SETUP_LIBERTY.findall(setup.read())}
    for corner in CORNERS:
        if corner not in found:
            raise CheckError(f"no liberty({corner}) in {tech_setup}")
        cells = [name for name in found[corner] if CELL_LIBRARY.match(os.path.basename(name))]
        if len(cells) != 1:
            raise CheckError(f"liberty({corner}) in {tech_setup} names {len(cells)} standard-cell files, not 1")
    return found


def read_revision(path):
    with open(require_file(path, "Liberty")) as liberty:
        match = REVISION.search(liberty.read(8000))
    if match is None:
        raise CheckError(f"no revision in the header of {path}")
    return match.group(1)


# Each folder stands in for the standard-cell file of the set-up, and the SRAM views stay as they are
def library_sets(liberty, folders):
    sets = {}
    for folder in folders:
        files = {}
        revisions = set()
        for corner in CORNERS:
            files[corner] = []
            for name in liberty[corner]:
                if CELL_LIBRARY.match(os.path.basename(name)):
                    name = os.path.join(folder, os.path.basename(name))
                    revisions.add(read_revision(name))
                files[corner].append(require_file(name, "Liberty"))
        if len(revisions) != 1:
            raise CheckError(f"{folder} mixes revisions {', '.join(sorted(revisions))}")
        revision = revisions.pop()
        if revision in sets:
            raise CheckError(f"{folder} has revision {revision}, as another folder does")
        sets[revision] = files
    return sets


def run_session(args, mode, revision, corner, libraries, spef):
    name = f"{mode}_{revision}_{corner}"
    paths = os.path.join(args.out, f"{name}_setup_paths.tsv")
    script = os.path.join(args.out, f"{name}.tcl")
    compared = corner == "slow" and mode == args.compare_mode
    with open(script, "w") as out:
        out.write(SESSION_TCL.format(libraries=" ".join(libraries), netlist=args.netlist, top=args.top,
                                     spef=spef, sdc=args.modes[mode], write_paths=int(compared), paths=paths,
                                     worst_paths=WORST_PATHS, last=WORST_PATHS - 1))
    log_path = os.path.join(args.out, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            returncode = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads",
                                         str(args.threads // args.jobs), script], stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except FileNotFoundError:
            raise CheckError("sta is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} exceeded {args.timeout} s, see {log_path}")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if returncode != 0 or "SESSION DONE" not in text:
        raise CheckError(f"{name} failed (exit {returncode}), see {log_path}")

    # A SPEF of another netlist names nets or pins that the netlist lacks
    unknown = re.findall(r"^Warning.*\.spef.* not found.*$", text, re.M)
    if unknown:
        raise CheckError(f"{spef} names {len(unknown)} nets or pins the netlist lacks, first: {unknown[0]}")
    annotation = re.search(r"^ANNOTATION (\d+) (\d+) (\d+) (\d+)$", text, re.M)
    if annotation is None:
        raise CheckError(f"no annotation count in {log_path}")
    full, partial, unloaded, loaded = (int(count) for count in annotation.groups())
    if loaded or partial or full != unloaded:
        raise CheckError(f"{spef} leaves {loaded} loaded drivers unannotated and {partial} in part, see {log_path}")
    result = {"unannotated": unloaded}
    for check in ("setup", "hold"):
        match = re.search(rf"^WORST {check} (\S+) (\S+) (\S+)$", text, re.M)
        if match is None:
            raise CheckError(f"no worst {check} path in {log_path}")
        try:
            result[check] = (float(match.group(1)), match.group(2), match.group(3))
        except ValueError:
            raise CheckError(f"unparsed {check} slack '{match.group(1)}' in {log_path}")
    if compared:
        result["paths"] = read_paths(require_file(paths, "setup paths"))
    return result


def read_paths(path):
    paths = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                rank, endpoint, slack, pin, cell, arrival = fields
                rank, slack, arrival = int(rank), float(slack), float(arrival)
            except ValueError:
                raise CheckError(f"unparsed line {number} in {path}")
            paths.setdefault(endpoint, (rank, slack, []))[2].append((pin, cell, arrival))
    if len(paths) < COMPARED:
        raise CheckError(f"{len(paths)} endpoints in {path}, fewer than {COMPARED}")
    return paths


# WORST SETUP ENDPOINTS
# Each change is split into the launch (clock tree and clock-to-output delay, up to the first path
# point), the data path after it, and the required time at the capture register. A cell arc ends
# at a cell's output pin, so its change is counted against that cell type.
def compare_paths(reference, other, reference_paths, other_paths):
    worst = sorted(reference_paths, key=lambda endpoint: reference_paths[endpoint][0])[:COMPARED]
    shared = len(set(worst) & {e for e, (rank, _, _) in other_paths.items() if rank <= COMPARED})
    print(f"ENDPOINTS {shared} of the {COMPARED} worst setup endpoints at slow on {reference} are among "
          f"the {COMPARED} worst on {other}")
    print(f"{'rank':>4s} {reference:>8s} {other:>8s} {'launch':>8s} {'data':>8s} {'required':>8s}  endpoint")
    by_cell = defaultdict(lambda: [0, 0.0])
    for endpoint in worst:
        rank, slack, points = reference_paths[endpoint]
        if endpoint not in other_paths:
            print(f"{rank:4d} {slack:+8.3f} {'-':>8s} {'':26s}  {endpoint} (beyond the {WORST_PATHS} worst on {other})")
            continue
        _, other_slack, other_points = other_paths[endpoint]
        launch = other_points[0][2] - points[0][2]
        data = other_points[-1][2] - points[-1][2] - launch
        required = other_slack - slack + launch + data
        print(f"{rank:4d} {slack:+8.3f} {other_slack:+8.3f} {launch:+8.3f} {data:+8.3f} {required:+8.3f}  {endpoint}")
        if [pin for pin, _, _ in points] != [pin for pin, _, _ in other_points]:
            print("     the worst path to it differs between revisions, so its arcs are not compared")
            continue
        for index in range(1, len(points)):
            pin, cell, time = points[index]
            if points[index - 1][0].rsplit("/", 1)[0] == pin.rsplit("/", 1)[0]:
                change = (other_points[index][2] - other_points[index - 1][2]) - (time - points[index - 1][2])
                by_cell[cell][0] += 1
                by_cell[cell][1] += change
    print(f"CELLS arc delay change from {reference} to {other} on these paths, by cell type")
    for cell, (arcs, change) in sorted(by_cell.items(), key=lambda item: -abs(item[1][1]))[:8]:
        print(f"  {cell:24s} {arcs:4d} arcs  total {change:+.4f} ns  mean {change / arcs:+.4f} ns")


def read_modes(modes):
    found = {}
    for mode in modes:
        name, _, sdc = mode.partition("=")
        if not name or not sdc or name in found:
            raise CheckError(f"mode {mode!r} is not NAME=SDC or is given twice")
        found[name] = require_file(sdc, f"constraints of mode {name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("NETLIST"))
    parser.add_argument("--slow-spef", default=os.environ.get("SLOW_SPEF"))
    parser.add_argument("--fast-spef", default=os.environ.get("FAST_SPEF"))
    parser.add_argument("--out", default=os.environ.get("OUT"))
    parser.add_argument("--top", default="whakatane_ldl")
    parser.add_argument("--mode", dest="modes", action="append", help="NAME=SDC, once for each mode")
    parser.add_argument("--tech-setup", default=os.environ.get("TECH_SETUP", "build/tech/setup.tcl"))
    parser.add_argument("--cell-library", nargs="+",
                        default=[os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"),
                                 os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib")])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        for option in ("netlist", "slow_spef", "fast_spef", "out"):
            if not getattr(args, option):
                raise CheckError(f"no --{option.replace('_', '-')} given")
        args.netlist = require_file(args.netlist, "netlist")
        args.modes = read_modes(args.modes or MODES)
        args.compare_mode = next(iter(args.modes))
        spefs = {"slow": require_file(args.slow_spef, "slow parasitics"),
                 "fast": require_file(args.fast_spef, "fast parasitics")}
        args.jobs = max(1, min(args.jobs, args.threads))
        sets = library_sets(setup_liberty(args.tech_setup), args.cell_library)
        if len(sets) != 2:
            raise CheckError(f"{len(sets)} cell library revisions found, 2 wanted")
        os.makedirs(args.out, exist_ok=True)
        args.out = os.path.abspath(args.out)

        runs = [(mode, revision, corner) for mode in args.modes for revision in sorted(sets) for corner in CORNERS]
        pool = ThreadPoolExecutor(args.jobs)
        futures = {run: pool.submit(run_session, args, *run, sets[run[1]][run[2]], spefs[run[2]]) for run in runs}
        try:
            results = {run: future.result() for run, future in futures.items()}
        finally:
            pool.shutdown(cancel_futures=True)
    except CheckError as error:
        print(f"ERROR {error}")
        print("library revision: FAIL, the timing could not be completed")
        return 2

    # SLACK TABLE
    failed = 0
    print(f"{'mode':<6} {'revision':<9} {'corner':<6} {'setup_ns':>9} {'hold_ns':>9}  result")
    for run in runs:
        result = results[run]
        good = result["setup"][0] >= 0 and result["hold"][0] >= 0
        failed += not good
        print(f"{run[0]:<6} {run[1]:<9} {run[2]:<6} {result['setup'][0]:>+9.3f} {result['hold'][0]:>+9.3f}  "
              f"{'PASS' if good else 'FAIL'}")
    print()
    for run in runs:
        result = results[run]
        for check in ("setup", "hold"):
            slack, start, end = result[check]
            print(f"WORST {' '.join(run)} {check} {slack:+.4f} {start} -> {end}")
        print(f"ANNOTATION {' '.join(run)} {result['unannotated']} unannotated drivers, none loaded")

    reference, other = sorted(sets)
    print(f"MODE {args.compare_mode}")
    compare_paths(reference, other, results[(args.compare_mode, reference, "slow")]["paths"],
                  results[(args.compare_mode, other, "slow")]["paths"])
    print(f"library revision: {len(runs) - failed} of {len(runs)} sessions PASS"
          + (f", {failed} FAIL on negative slack" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
