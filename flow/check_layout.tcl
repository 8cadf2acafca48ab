set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/6_final.odb
apply_wire_estimates
apply_extraction_vias
set ::clock_tree_built 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each figure goes out on one line of a fixed form, which scripts/check_layout.py reads
proc result {item value} {
  puts "LAYOUT CHECK $item $value"
}

# Names behind a count, the first few only
proc detail {kind names} {
  foreach name [lrange $names 0 19] {
    puts "LAYOUT $kind $name"
  }
  if {[llength $names] > 20} {
    puts "LAYOUT $kind ... [expr {[llength $names] - 20}] more"
  }
}

proc count_markers {file_name} {
  if {![file exists $file_name]} {
    error "no report $file_name"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "unparsed report $file_name"
  }
  return $count
}

# CONSTRAINTS THAT MATCH NOTHING
# The reader only warns when a get_ports, get_pins, get_cells, get_nets or get_clocks pattern
# finds nothing, so its messages are copied while the file is read and counted here
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* '.*' not found\.?$} $messages]
detail UNMATCHED $unmatched
result unmatched_constraints [llength $unmatched]

# UNCONSTRAINED ENDPOINTS
# The corners share the one mode that the SDC sets, so one count covers both
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained 0
if {![regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $messages -> unconstrained] &&
    [string match -nocase "*unconstrained*" $messages]} {
  error "unparsed report of unconstrained endpoints"
}
result unconstrained_endpoints $unconstrained

# MACROS
# Every macro must be fixed or placed, inside the core, on the manufacturing grid, clear of the
# others and in R0 or MX
set tech [$db getTech]
if {![$tech hasManufacturingGrid]} {
  error "the technology has no manufacturing grid"
}
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set faults {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend faults "status [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$macro getLocation] x y
  foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} {
      lappend faults "off the manufacturing grid"
      break
    }
  }
  if {[$macro getOrient] ni {R0 MX}} {
    lappend faults "orientation [$macro getOrient]"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  puts [format "LAYOUT MACRO %s %s at %.3f %.3f %s" [$macro getName] [$macro getOrient] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $faults] ? [join $faults ", "] : "legal"}]]
  if {[llength $faults]} {
    lappend illegal [$macro getName]
  }
}
result macros [llength $macros]
result illegal_macros [llength $illegal]

# SUPPLIES
# A supply pin counts as unconnected on no net or on a net of the other kind
set off_net {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend off_net "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
detail SUPPLY_PIN $off_net
result unconnected_supply_pins [llength $off_net]

# Each kind must have a net, every supply net a wire, and all its shapes must join up
set open_supplies {}
foreach type {POWER GROUND} {
  set found($type) 0
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  incr found($type)
  if {[llength [$net getSWires]] == 0 && [$net getWire] eq "NULL"} {
    lappend open_supplies "[$net getName] has no wire"
  } elseif {[catch {check_power_grid -net [$net getName]} joined] || $joined != 1} {
    lappend open_supplies "[$net getName] is not joined up: $joined"
  }
}
foreach type {POWER GROUND} {
  if {$found($type) == 0} {
    lappend open_supplies "no [string tolower $type] net"
  }
}
detail SUPPLY_NET $open_supplies
result open_supply_nets [llength $open_supplies]

# UNROUTED NETS
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "LAYOUT NETS $routed with wires"
detail UNROUTED $unrouted
result unrouted_nets [llength $unrouted]

# ROUTER DRC
# A metal-only change has its own routing report in place of the route stage's
set router_report $::env(PNR_DIR)/5_route.drc.rpt
if {[info exists ::env(ROUTER_DRC_REPORT)]} {
  set router_report $::env(ROUTER_DRC_REPORT)
}
result router_drc_markers [count_markers $router_report]

# The route stage's report misses the fill, so the router's checker runs again on the final layout
set report $::env(PNR_DIR)/check_layout.drc.rpt
file delete $report
drt::check_drc -output_file $report
result final_drc_markers [count_markers $report]

# TIMING ON EXTRACTED WIRES
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set spef $::env(PNR_DIR)/check_layout.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
file delete $spef
foreach corner {slow fast} {
  result setup_wns_$corner [format %.3f [worst_slack -corner $corner -max]]
  result hold_wns_$corner [format %.3f [worst_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -digits 3
report_checks -corner fast -path_delay min -digits 3
