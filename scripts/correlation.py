#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import signal
import statistics
import subprocess
import sys

STAGES = ["placement", "clock_tree", "global_route", "detailed_route"]

# Where the flow records each stage's setup WNS at the slow corner. The last match in the log
# counts, which is the stage's result after its own repair.
STAGE_SLACK = {
    "placement": ("place.log", re.compile(r"^worst slack max (\S+)$")),
    "clock_tree": ("cts.log", re.compile(r"^SLACK repaired slow setup (\S+) tns")),
    "global_route": ("route.log", re.compile(r"^SLACK repaired slow setup (\S+) tns")),
    "detailed_route": ("route.log", re.compile(r"^SLACK extracted slow setup (\S+) tns")),
}
ROUTED_SLACK = ("final.log", re.compile(r"^SLACK extracted slow setup (\S+) tns"))
FINAL_DEF_HASH = re.compile(r"^wrote \S*final\.def sha256=([0-9a-f]{64})\b")
MARGIN_LINE = re.compile(r"^set setup_margin\((\w+)\) (\S+)")

# NET GROUPS
# A stage takes the group of the paths through it, the crossbar ahead of the broadcast
LANE = re.compile(r"^u_solver_core\.gen_lane\[\d+\]\.u_lane\.")
ASSEMBLY = re.compile(r"^u_solver_core\.u_assembly\.")
OPERAND_XBAR = re.compile(r"^u_solver_core\.u_operand_xbar\.")
FACTOR_BANK = re.compile(r"^u_factor_bank_\d+\.")
BROADCAST_END = r"^u_solver_core\.(u_factor_seq\.(r_stage|rbus)_|gen_lane\[\d+\]\.u_lane\.rbus_)[^/]*/D$"
GROUPS = ["operand crossbar", "pivot broadcast", "rest"]

# Relative differences are taken against at least 10 ps, since a port's first stage can be
# a bare wire of almost no delay
RELATIVE_FLOOR = 0.010

DESIGN_TCL = """\
set_thread_count {threads}

# DESIGN
source {tech_setup}
foreach liberty_file {libraries} {{
  read_liberty $liberty_file
}}
read_lef $tech_lef
read_lef $cell_lef
foreach macro_lef $macro_lefs {{
  read_lef $macro_lef
}}
read_def {layout}
apply_wire_estimates
set ::clock_tree_built 1
read_sdc {sdc}
"""

TIMING_TCL = DESIGN_TCL + """
proc write_paths {{file_name path_ends}} {{
  set file [open $file_name w]
  foreach path_end $path_ends {{
    set points [get_property $path_end points]
    if {{[llength $points] == 0}} {{
      error "path without points"
    }}
    puts $file [format "%s\\t%s\\t%.6f\\t%.6f\\t%.6f" \\
      [get_full_name [get_property $path_end endpoint]] \\
      [get_full_name [get_property $path_end startpoint]] \\
      [get_property $path_end slack] \\
      [get_property [lindex $points end] arrival] \\
      [get_property [lindex $points 0] arrival]]
  }}
  close $file
}}

# The path points start after the launch register's clock arc, which is read from the graph
proc launch_arc {{pin edge}} {{
  set property [expr {{$edge eq "^" ? "delay_max_rise" : "delay_max_fall"}}]
  foreach timing_edge [get_timing_edges -to $pin] {{
    if {{[get_property [get_property $timing_edge from_pin] is_register_clock]}} {{
      return [get_property $timing_edge $property]
    }}
  }}
  return -
}}

set path_number 0
proc write_points {{file_name mode path_ends}} {{
  set file [open $file_name $mode]
  foreach path_end $path_ends {{
    set number [incr ::path_number]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set first 1
    foreach point [get_property $path_end points] {{
      set pin [get_property $point pin]
      set edge [$point edge]
      set role other
      set net -
      set launch -
      if {{[$pin is_driver]}} {{
        set role driver
        set net_object [$pin net]
        set net [expr {{$net_object eq "NULL" ? [get_full_name $pin] : [get_full_name $net_object]}}]
      }} elseif {{[$pin is_load]}} {{
        set role load
      }}
      if {{$first && ![$pin is_top_level_port]}} {{
        set launch [launch_arc $pin $edge]
      }}
      set first 0
      puts $file [join [list $number $endpoint $startpoint [get_full_name $pin] $role $edge \\
        [format %.6f [get_property $point arrival]] $net $launch] "\\t"]
    }}
  }}
  close $file
}}

# Pivot broadcast registers, timed whether or not they are among the worst endpoints
set broadcast_ends {{}}
foreach pin [all_registers -data_pins] {{
  if {{[regexp {{{broadcast}}} [get_full_name $pin]]}} {{
    lappend broadcast_ends $pin
  }}
}}
if {{[llength $broadcast_ends] == 0}} {{
  error "no pivot broadcast registers"
}}

# EXTRACTED WIRES
{parasitics}
puts [format "WNS extracted %.3f" [worst_slack -max]]

# Worst endpoints over all path groups
set candidates {{}}
foreach path_end [find_timing_paths -path_delay max -group_path_count {paths} -endpoint_path_count 1 -sort_by_slack] {{
  lappend candidates [list [get_property $path_end slack] $path_end]
}}
set worst {{}}
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 {last}] {{
  lappend worst [lindex $candidate 1]
}}
write_paths {work}/extracted.tsv $worst
set endpoints {{}}
foreach path_end $worst {{
  lappend endpoints [get_property $path_end endpoint]
}}
# Path ends last only until the next search, so each set is written before the next is found
write_points {work}/extracted_points.tsv w $worst
write_points {work}/extracted_points.tsv a [find_timing_paths -to $broadcast_ends -path_delay max \\
  -group_path_count [llength $broadcast_ends] -endpoint_path_count 1]

# ESTIMATED WIRES
# The same endpoints, timed on the estimate that the flow repairs against
{estimate}
puts [format "WNS estimate %.3f" [worst_slack -max]]
set estimated [find_timing_paths -to $endpoints -path_delay max \\
  -group_path_count [llength $endpoints] -endpoint_path_count 1]
write_paths {work}/estimate.tsv $estimated
write_points {work}/estimate_points.tsv w $estimated
write_points {work}/estimate_points.tsv a [find_timing_paths -to $broadcast_ends -path_delay max \\
  -group_path_count [llength $broadcast_ends] -endpoint_path_count 1]
puts "TIMING DONE"
"""

EXTRACT_TCL = """\
apply_extraction_vias
extract_parasitics -ext_model_file {rules}
write_spef {work}/extracted.spef
read_spef {work}/extracted.spef"""

# Sign-off's parasitics of the same layout, timed in the design set-up above
SIGNOFF_TCL = DESIGN_TCL + """
# SIGN-OFF PARASITICS
read_spef {spef}

# A driver may go without parasitics only where nothing loads it (unused macro outputs, and spare
# cells' open outputs, which are on no net)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set loaded 0
set listing 0
foreach line [split $annotation "\\n"] {{
  if {{[regexp {{^Found (\\d+) (partially )?unannotated drivers}} $line -> count partially]}} {{
    puts $line
    set listing [expr {{$partially eq ""}}]
    continue
  }}
  if {{!$listing || ![regexp {{^ (\\S+)$}} $line -> name]}} {{
    continue
  }}
  set driver [get_pins -quiet $name]
  if {{[llength $driver] == 0}} {{
    set driver [get_ports -quiet $name]
  }}
  if {{[llength $driver] != 1}} {{
    error "unannotated driver $name not found"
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
    puts "UNANNOTATED LOAD $name [llength $loads]"
  }}
}}
puts "UNANNOTATED $unloaded unloaded $loaded loaded"
puts [format "WNS signoff %.3f" [worst_slack -max]]
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts "WORST [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
puts "TIMING DONE"
"""

# The global router leaves nets with wires alone, so the detailed routes are dropped first (in
# this session only). The global routes take the layer settings of the route stage.
GLOBAL_ROUTE_TCL = """\
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route
estimate_parasitics -global_routing"""


class CheckError(Exception):
    pass


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} missing: {path}")
    return path


def last_match(path, pattern):
    found = None
    with open(path, errors="replace") as log:
        for line in log:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found = match.group(1)
    if found is None:
        raise CheckError(f"no line matching '{pattern.pattern}' in {path}")
    try:
        return float(found)
    except ValueError:
        raise CheckError(f"unparsed value '{found}' in {path}")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_margins(tech_setup):
    margins = {}
    with open(require_file(tech_setup, "technology setup")) as setup:
        for line in setup:
            match = MARGIN_LINE.match(line)
            if match:
                margins[match.group(1)] = float(match.group(2))
    missing = [stage for stage in STAGES if stage not in margins]
    if missing:
        raise CheckError(f"no setup margin for {', '.join(missing)} in {tech_setup}")
    return margins


def run_openroad(args, name, text):
    script = os.path.join(args.work, f"{name}.tcl")
    with open(script, "w") as out:
        out.write(text)
    log_path = os.path.join(args.work, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads",
                                        str(args.threads), script], stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError("openroad is not on PATH")
        try:
            returncode = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{name} run exceeded {args.timeout} s, see {log_path}")
    with open(log_path, errors="replace") as log:
        text = log.read()
    if returncode != 0 or "TIMING DONE" not in text:
        raise CheckError(f"{name} run failed (exit {returncode}), see {log_path}")
    return text, log_path


# SIGN-OFF PARASITICS
# Sign-off writes its report one level above the parasitics folder, with the hash of every input
# under the path that its configuration names. The SPEF counts only where that report names this
# DEF by path and hash.
def check_signoff_source(args):
    spef = require_file(args.signoff_spef, "sign-off parasitics")
    report_path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(spef))), "report.json")
    require_file(report_path, "sign-off report")
    try:
        with open(report_path) as stream:
            inputs = json.load(stream)["inputs"]
        if not isinstance(inputs, dict):
            raise TypeError
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"no input hashes in {report_path}")
    key = os.path.relpath(os.path.abspath(args.layout))
    if key not in inputs:
        raise CheckError(f"{report_path} names no input {key}, so {spef} can't be tied to the layout")
    if inputs[key] != file_hash(args.layout):
        raise CheckError(f"{spef} is from sign-off of another {key} (sha256 {inputs[key][:8]}...)")
    print(f"MARGINS sign-off parasitics {spef}, from the run on {key} ({report_path})")


def signoff_slack(args):
    libraries = "$liberty(slow)"
    if args.signoff_liberty:
        libraries = "{" + " ".join(os.path.abspath(require_file(name, "sign-off Liberty"))
                                   for name in args.signoff_liberty) + "}"
    text, log_path = run_openroad(args, "signoff_spef", SIGNOFF_TCL.format(
        libraries=libraries, threads=args.threads, tech_setup=os.path.abspath(args.tech_setup),
        layout=os.path.abspath(args.layout), sdc=os.path.abspath(args.sdc),
        spef=os.path.abspath(args.signoff_spef)))

    # A SPEF of another netlist names nets and pins that the layout lacks, and leaves drivers
    # of the layout without parasitics
    unknown = [line for line in text.splitlines() if line.startswith("[WARNING STA-") and "not found" in line]
    if unknown:
        raise CheckError(f"the sign-off SPEF names nets or pins that the layout lacks ({len(unknown)} warnings, "
                         f"first: {unknown[0]})")
    annotation = re.search(r"^Found (\d+) unannotated drivers\.$.*?^Found (\d+) partially unannotated drivers\.$",
                           text, re.M | re.S)
    unannotated = re.search(r"^UNANNOTATED (\d+) unloaded (\d+) loaded$", text, re.M)
    slack = re.search(r"^WNS signoff (\S+)$", text, re.M)
    worst = re.search(r"^WORST (\S+) (\S+)$", text, re.M)
    if annotation is None or unannotated is None or slack is None or worst is None:
        raise CheckError(f"no annotation report, WNS or worst path in {log_path}")
    if int(unannotated.group(2)) or int(annotation.group(2)):
        raise CheckError(f"sign-off SPEF leaves {unannotated.group(2)} loaded drivers without parasitics and "
                         f"{annotation.group(2)} in part, see {log_path}")
    try:
        value = float(slack.group(1))
    except ValueError:
        raise CheckError(f"unparsed WNS '{slack.group(1)}' in {log_path}")
    print(f"MARGINS sign-off parasitics on every loaded net ({unannotated.group(1)} drivers without loads "
          f"unannotated), worst path {worst.group(1)} to {worst.group(2)}")
    return value


# STAGE MARGINS
def check_margins(args, log_dir):
    margins = read_margins(args.tech_setup)

    # The logs must belong to the layout under test
    final_log = require_file(os.path.join(log_dir, ROUTED_SLACK[0]), "log")
    recorded = None
    with open(final_log, errors="replace") as log:
        for line in log:
            match = FINAL_DEF_HASH.match(line)
            if match:
                recorded = match.group(1)
    if recorded is None:
        raise CheckError(f"{final_log} records no final.def hash")
    if recorded != file_hash(args.layout):
        raise CheckError(f"{args.layout} is not the final.def that {final_log} wrote")

    # The routed figure is the lower of the router's extraction and sign-off's parasitics
    if not args.signoff_spef:
        raise CheckError("no sign-off parasitics named (--signoff-spef)")
    check_signoff_source(args)
    router = last_match(final_log, ROUTED_SLACK[1])
    signoff = signoff_slack(args)
    routed = min(router, signoff)
    failures = 0
    print(f"MARGINS routed WNS {router:.3f} ns on the router's extraction ({ROUTED_SLACK[0]}), "
          f"{signoff:.3f} ns on sign-off's parasitics, judged on {routed:.3f} ns")
    print(f"{'stage':16s} {'WNS':>7s} {'margin':>7s} {'held':>5s} {'drop':>7s} {'within':>6s}")
    for stage in STAGES:
        log_name, pattern = STAGE_SLACK[stage]
        slack = last_match(require_file(os.path.join(log_dir, log_name), "log"), pattern)
        held = slack >= margins[stage] - 1e-9
        drop = slack - routed
        within = drop <= margins[stage] + 1e-9
        failures += (not held) + (not within)
        print(f"{stage:16s} {slack:7.3f} {margins[stage]:7.2f} {'yes' if held else 'NO':>5s} "
              f"{drop:7.3f} {'yes' if within else 'NO':>6s}")
    print(f"MARGINS {'PASS' if failures == 0 else 'FAIL'} ({failures} misses)")
    return failures == 0


# CORRELATION
def run_timing(args, tables):
    if args.spef:
        parasitics = f"read_spef {require_file(args.spef, 'parasitics')}"
    else:
        parasitics = EXTRACT_TCL.format(rules=require_file(args.rules, "extraction rules"), work=tables)
    text, log_path = run_openroad(args, "timing", TIMING_TCL.format(libraries="$liberty(slow)",
        threads=args.threads, tech_setup=os.path.abspath(args.tech_setup),
        layout=os.path.abspath(args.layout), sdc=os.path.abspath(args.sdc),
        parasitics=parasitics,
        estimate=GLOBAL_ROUTE_TCL if args.estimate == "global_routing" else "estimate_parasitics -placement",
        paths=args.paths, last=args.paths - 1, broadcast=BROADCAST_END, work=tables))
    for label in ("extracted", "estimate"):
        match = re.search(rf"^WNS {label} (\S+)$", text, re.M)
        if not match:
            raise CheckError(f"no {label} WNS in {log_path}")
        print(f"CORRELATION WNS {label} {float(match.group(1)):.3f} ns")


def read_table(path):
    rows = {}
    with open(require_file(path, "timing table")) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError
                endpoint = fields[0]
                slack, arrival, start = (float(value) for value in fields[2:])
            except ValueError:
                raise CheckError(f"unparsed line {number} in {path}")
            # An endpoint reached from two clocks (a crossing bound) is listed once per path group
            if endpoint in rows and rows[endpoint][0] <= slack:
                continue
            rows[endpoint] = (slack, arrival, start)
    return rows


def spread(errors):
    ordered = sorted(abs(error) for error in errors)
    return (statistics.mean(abs(error) for error in errors), statistics.mean(errors),
            statistics.pstdev(errors), ordered[int(0.95 * (len(ordered) - 1))], ordered[-1])


def check_correlation(args, tables):
    extracted = read_table(os.path.join(tables, "extracted.tsv"))
    estimate = read_table(os.path.join(tables, "estimate.tsv"))
    if len(extracted) != args.paths:
        raise CheckError(f"{len(extracted)} extracted paths, expected {args.paths}")
    unmatched = [endpoint for endpoint in extracted if endpoint not in estimate]
    if unmatched:
        raise CheckError(f"{len(unmatched)} endpoints have no estimated path, first {unmatched[0]}")

    arrival_errors = []
    launch_shifts = []
    data_shifts = []
    for endpoint, (_, arrival, start) in extracted.items():
        _, estimated_arrival, estimated_start = estimate[endpoint]
        if arrival <= 0.0:
            raise CheckError(f"non-positive extracted arrival at {endpoint}")
        arrival_errors.append((estimated_arrival - arrival) / arrival)
        launch_shifts.append(estimated_start - start)
        data_shifts.append((estimated_arrival - estimated_start) - (arrival - start))

    # Identical figures mean the estimate never replaced the extracted parasitics
    if all(error == 0.0 for error in arrival_errors):
        raise CheckError("estimate equals extraction on every path")

    print(f"CORRELATION {len(arrival_errors)} endpoints, {args.estimate} estimate against extraction")
    print(f"{'arrival':18s} {'mean|e|':>8s} {'mean e':>8s} {'sigma':>8s} {'p95|e|':>8s} {'max|e|':>8s}")
    print(f"{'relative':18s} " + " ".join(f"{100 * value:7.2f}%" for value in spread(arrival_errors)))
    # The launch point is the startpoint's output, so the shift splits into clock and launch
    # delay ahead of it and the data path after it
    for label, shifts in (("to startpoint, ns", launch_shifts), ("data path, ns", data_shifts)):
        print(f"{label:18s} " + " ".join(f"{value:8.3f}" for value in spread(shifts)))
    slacks = [slack for slack, _, _ in extracted.values()]
    print(f"CORRELATION extracted slack of the set {min(slacks):.3f} to {max(slacks):.3f} ns")
    ranked = sorted(zip(arrival_errors, extracted), key=lambda pair: -abs(pair[0]))
    for _, endpoint in ranked[:5]:
        arrival = extracted[endpoint][1]
        print(f"  {endpoint}  extracted {arrival:.3f}  estimate {estimate[endpoint][1]:.3f} ns")
    average = spread(arrival_errors)[0]
    passed = average <= args.limit
    print(f"CORRELATION {'PASS' if passed else 'FAIL'} average |error| {100 * average:.2f}% "
          f"against {100 * args.limit:.1f}%")
    return passed


# NETS
def path_group(startpoint, endpoint):
    if OPERAND_XBAR.match(startpoint) or OPERAND_XBAR.match(endpoint) \
            or (FACTOR_BANK.match(startpoint) and (LANE.match(endpoint) or ASSEMBLY.match(endpoint))):
        return "operand crossbar"
    if re.match(BROADCAST_END, endpoint):
        return "pivot broadcast"
    return "rest"


def read_points(path):
    paths = []
    with open(require_file(path, "timing table")) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 9 or fields[4] not in ("driver", "load") or fields[5] not in ("^", "v"):
                    raise ValueError
                path_number = int(fields[0])
                arrival = float(fields[6])
                launch = None if fields[8] == "-" else float(fields[8])
            except ValueError:
                raise CheckError(f"unparsed line {number} in {path}")
            if not paths or paths[-1][0] != path_number:
                paths.append((path_number, fields[1], fields[2], []))
            paths[-1][3].append((fields[3], fields[4], fields[5], arrival, fields[7], launch))
    if not paths:
        raise CheckError(f"no paths in {path}")
    return paths


# A stage is a driving arc and its wire to one load. Its key holds both transitions, so
# the estimate and extraction are compared on the same arcs.
def read_stages(path):
    stages = {}
    endpoints = set()
    for number, endpoint, startpoint, points in read_points(path):
        roles = [point[1] for point in points]
        if len(points) % 2 or roles != ["driver", "load"] * (len(points) // 2):
            raise CheckError(f"path {number} in {path} does not alternate driver and load pins")
        group = path_group(startpoint, endpoint)
        endpoints.add(endpoint)
        for index in range(0, len(points), 2):
            driver, load = points[index], points[index + 1]
            wire = load[3] - driver[3]
            if index > 0:
                source, source_edge = points[index - 1][0], points[index - 1][2]
                arc = driver[3] - points[index - 1][3]
            elif driver[5] is not None:
                source, source_edge, arc = "clock", "^", driver[5]
            elif "/" not in driver[0]:
                source, source_edge, arc = "port", "^", 0.0
            else:
                raise CheckError(f"path {number} in {path} has no launch arc at {driver[0]}")
            key = (source, source_edge, driver[0], load[0], load[2])
            if key in stages:
                stages[key][3].add(group)
            else:
                stages[key] = (arc + wire, wire, driver[4], {group})
    return stages, endpoints


def report_nets(args, tables):
    worst = read_table(os.path.join(tables, "extracted.tsv"))
    extracted, broadcast = read_stages(os.path.join(tables, "extracted_points.tsv"))
    estimate, _ = read_stages(os.path.join(tables, "estimate_points.tsv"))
    broadcast = {endpoint for endpoint in broadcast if re.match(BROADCAST_END, endpoint)}
    if not broadcast:
        raise CheckError("no pivot broadcast paths in the extracted points")

    # Each net counts once, at the load where the two part most
    nets = {}
    for key, (stage, wire, net, groups) in extracted.items():
        if key not in estimate:
            continue
        estimated_stage, estimated_wire, _, estimated_groups = estimate[key]
        difference = estimated_stage - stage
        group = next(name for name in GROUPS if name in groups | estimated_groups)
        entry = (difference, difference / max(stage, RELATIVE_FLOOR), stage, estimated_stage,
                 wire, estimated_wire, key[2], key[3], group)
        if net not in nets or abs(difference) > abs(nets[net][0]):
            nets[net] = entry
    if not nets:
        raise CheckError("no stage is timed on both the estimate and extraction")

    def show(net, entry):
        difference, relative, stage, estimated_stage, wire, estimated_wire, driver, load, _ = entry
        print(f"  {net}  {driver} -> {load}")
        print(f"      stage {stage:.3f} -> {estimated_stage:.3f} ns ({100 * relative:+.1f}%), "
              f"wire {wire:.3f} -> {estimated_wire:.3f} ns")

    net_names = {entry[2] for entry in extracted.values()}
    within = sum(1 for endpoint in broadcast if endpoint in worst)
    print(f"NETS {len(nets)} of {len(net_names)} nets on the extracted paths have the same stage on the "
          f"estimate, {args.estimate} estimate against extraction")
    print(f"NETS pivot broadcast timed at its {len(broadcast)} register inputs, {within} of them "
          f"among the {len(worst)} worst endpoints")
    print(f"{'group':18s} {'nets':>6s} {'mean|e|':>8s} {'mean e':>8s} {'mean d, ns':>10s}")
    for group in GROUPS:
        members = sorted(((net, entry) for net, entry in nets.items() if entry[8] == group),
                         key=lambda item: -abs(item[1][0]))
        if not members:
            raise CheckError(f"no {group} nets on the timed paths (instance names changed?)")
        relatives = [entry[1] for _, entry in members]
        print(f"{group:18s} {len(members):6d} {100 * statistics.mean(abs(r) for r in relatives):7.2f}% "
              f"{100 * statistics.mean(relatives):7.2f}% "
              f"{statistics.mean(entry[0] for _, entry in members):+10.3f}")
        for net, entry in members[:3]:
            show(net, entry)
    print("NETS worst by difference")
    for net, entry in sorted(nets.items(), key=lambda item: -abs(item[1][0]))[:5]:
        show(net, entry)
    print("NETS worst by relative difference")
    for net, entry in sorted(nets.items(), key=lambda item: -abs(item[1][1]))[:5]:
        show(net, entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["all", "correlation", "margins"], default="all")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--logs", required=True, help="folder with the layout stages' logs")
    parser.add_argument("--tech-setup", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                        "platforms/ihp-sg13g2/rcx_patterns.rules"))
    parser.add_argument("--estimate", choices=["placement", "global_routing"], default="placement")
    parser.add_argument("--spef", help="extracted parasitics to read instead of extracting")
    parser.add_argument("--signoff-spef", help="sign-off's parasitics of the same layout, for the stage margins")
    parser.add_argument("--signoff-liberty", nargs="+",
                        help="the slow Liberty files that sign-off reads, to time its parasitics as it does")
    parser.add_argument("--tables", help="timing tables of an earlier run, to check without a new one")
    parser.add_argument("--work", required=True)
    parser.add_argument("--paths", type=int, default=2000)
    parser.add_argument("--limit", type=float, default=0.05)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        require_file(args.layout, "layout")
        os.makedirs(args.work, exist_ok=True)
        passed = True

        if args.check in ("all", "margins"):
            # Logs are copied first, since the layout folder can change under a running check
            log_dir = os.path.join(args.work, "logs")
            os.makedirs(log_dir, exist_ok=True)
            for log_name in sorted({log for log, _ in STAGE_SLACK.values()} | {ROUTED_SLACK[0]}):
                shutil.copy(require_file(os.path.join(args.logs, log_name), "log"), log_dir)
            passed &= check_margins(args, log_dir)
        if args.check in ("all", "correlation"):
            tables = args.tables
            if tables is None:
                tables = os.path.abspath(args.work)
                for table in ("extracted.tsv", "estimate.tsv", "extracted_points.tsv", "estimate_points.tsv"):
                    if os.path.exists(os.path.join(tables, table)):
                        os.remove(os.path.join(tables, table))
                run_timing(args, tables)
            passed &= check_correlation(args, tables)
            report_nets(args, tables)
    except CheckError as error:
        print(f"ERROR {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
