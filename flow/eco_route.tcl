# ECO ROUTING
# The global router takes the changed nets as if capacity had no limit. Within its limits it also
# rerouted nets around any congestion, and a 768 um net into an SRAM input came back 1,966 um long,
# over the pin's slew limit. A net can still come back from the detailed router with an antenna
# violation or a loose patch. Each round puts a diode on a free site beside every violating pin
# (a spare diode in a metal-only change), and routes the nets of the violations again.
proc count_markers {file_name} {
  if {![file exists $file_name]} {
    error "no report $file_name"
  }
  set file [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

proc drc_nets {file_name} {
  set nets {}
  set file [open $file_name]
  foreach name [regexp -all -inline -line {net:(\S+)} [read $file]] {
    if {![string match net:* $name]} {
      lappend nets $name
    }
  }
  close $file
  return [lsort -unique $nets]
}

# Net and pin of each antenna violation
proc antenna_pins {file_name} {
  set pins {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc detailed_route_changes {reports} {
  global min_routing_layer max_routing_layer
  file delete $reports.drc.rpt
  set_thread_count 8
  detailed_route \
    -output_drc $reports.drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -droute_time_limit 1200 \
    -verbose 1
  set_thread_count 4
}

# A new diode on a free site beside the pin
proc new_diode {net pin} {
  global diode_cell
  set block [ord::get_db_block]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for the antenna violation at $pin"
  }
  set master [[ord::get_db] findMaster $diode_cell]
  lassign [$inst getLocation] x y
  set places [plan_sites [list [$master getWidth]] $x $y [expr {40 * [$block getDbUnitsPerMicron]}]]
  if {$places eq ""} {
    error "no free site for a diode beside $pin"
  }
  commit_plan
  set diode [odb::dbInst_create $block $master ${::diode_prefix}_diode_[llength $::added]]
  put_on_site $diode {*}[lindex $places 0]
  [$diode findITerm A] connect $net
  lappend ::added $diode
  return $diode
}
if {![info exists antenna_diode]} {
  set antenna_diode new_diode
}

# route_changes NETS REPORTS PREFIX: routes the nets, which lost their wires inside an incremental
# global route, and mends what comes back. Returns the nets routed, diodes' included.
proc route_changes {nets reports prefix} {
  set ::diode_prefix $prefix
  set block [ord::get_db_block]
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -infinite_cap
  detailed_route_changes $reports
  set diodes 0
  for {set round 1} {$round <= 3} {incr round} {
    set violations [count_markers $reports.drc.rpt]
    file delete $reports.antenna.rpt
    set antennas [check_antennas -report_file $reports.antenna.rpt]
    puts "$prefix routing round $round: $violations router DRC violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} {
      puts "$prefix $diodes diodes for the antenna rule"
      return [dict keys $routed]
    }
    global_route -start_incremental
    set again [drc_nets $reports.drc.rpt]
    if {$antennas > 0} {
      foreach violation [antenna_pins $reports.antenna.rpt] {
        lassign $violation net_name pin
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          error "antenna violation on $net_name at $pin not found"
        }
        $::antenna_diode $net $pin
        incr diodes
        lappend again $net_name
      }
      global_connect
    }
    foreach name [lsort -unique $again] {
      set net [$block findNet $name]
      dict set routed $name 1
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -infinite_cap
    detailed_route_changes $reports
  }
  error "$prefix routing is not clean after three rounds"
}
