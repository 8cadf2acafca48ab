set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/4_cts.odb
apply_wire_estimates
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use(global_route)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_DIR)/5_route

proc report_corners {label} {
  foreach corner $::timing_corners {
    puts [format "SLACK %s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

proc count_markers {file_name} {
  if {![file exists $file_name]} {
    error "no report $file_name"
  }
  set file [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# KEEP-OUT
# The keep-out corner must stay blocked on every layer below TopMetal1
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set die [$block getDieArea]
set keepout_south [expr {$keepout_corner eq "southeast"}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && ($keepout_south ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax])} {
    set found([[$box getTechLayer] getName]) [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  }
}
foreach layer $keepout_layers {
  if {![info exists found($layer)]} {
    error "keep-out has no blockage on $layer"
  }
  puts [format "KEEP-OUT %s blocked over %.1f um" $layer $found($layer)]
}

# TRACKS
# The floorplan set them at the site width and a 0.42 um row fraction, which the cells' pins meet
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  set x_pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
  set y_pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($dbu)}]
  if {abs($x_pitch - $site_width) > 1e-6 || abs($y_pitch - 0.42) > 1e-6} {
    error "tracks on $layer at $x_pitch x $y_pitch um"
  }
}

# SRAM INPUT DIODES
# The router's antenna check leaves out the metal inside an SRAM's input pins, which the LEF
# gives and the sign-off check counts. Every SRAM input that is not tied off gets a diode.
set diode_master [$db findMaster $diode_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "SRAM INPUT DIODES $diodes"
global_connect
detailed_placement
check_placement -verbose

# LAYERS
# Metal2 crowds first under the cells' pins, so it keeps the most room in reserve. Nothing is
# routed on TopMetal2, which carries the supply.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# GLOBAL ROUTE
# An overflow ends the stage here, with the congestion report for a look at the cause
if {[catch {global_route -congestion_report_file $reports.congestion.rpt -verbose} message]} {
  puts "GLOBAL ROUTE failed: $message"
  error "global route overflows, see $reports.congestion.rpt"
}

# The adjustments are a reserve for the detailed router, so edges over the adjusted capacity
# are counted here, but only a real overflow stops the stage
puts "GLOBAL ROUTE gcell edges over the adjusted capacity: [count_markers $reports.congestion.rpt]"
estimate_parasitics -global_routing
report_corners global_route
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 -format full_clock_expanded

# EARLIER STAGES' FLOOR
# The routed slack may fall below each stage's by no more than that stage's margin (plan, Stage
# margins). Global routes read over 1 ns worse than the tree on some paths, so the repairs below
# aim at the floor that placement and the tree leave, read from their logs.
proc stage_slack {log pattern} {
  set handle [open $log]
  set value ""
  while {[gets $handle line] >= 0} {
    regexp $pattern $line -> value
  }
  close $handle
  if {$value eq ""} {
    error "no slack line in $log"
  }
  return $value
}
set placed_slack [stage_slack $::env(PNR_DIR)/place.log {^worst slack max (\S+)$}]
set tree_slack [stage_slack $::env(PNR_DIR)/cts.log {^SLACK repaired slow setup (\S+) tns}]
set earlier_floor [expr {max($placed_slack - $setup_margin(placement), $tree_slack - $setup_margin(clock_tree))}]
set global_route_target [expr {max(0.0, $earlier_floor) + $setup_margin(global_route)}]
puts [format "ROUTE floor of placement and tree %.3f ns, repair on global routes aims at %.3f ns" \
  $earlier_floor $global_route_target]

# REPAIR ON GLOBAL ROUTES
# Sign-off extracts the slow corner with maximum RC, about a tenth above the rules used here,
# so capacitance and slew keep that much in hand
set electrical_margin 15
global_route -start_incremental
repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $global_route_target
repair_timing -hold -hold_margin $hold_margin
source [file join [file dirname [info script]] test_mode.tcl]
free_test_inputs
repair_timing -hold -hold_margin $hold_margin
hold_test_inputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners rerouted

# SETUP AFTER THE REROUTE
# The hold buffers, legalization and the incremental reroute come after the setup repair, and
# the reroute leads nets round the crowded gcells, so setup can read far worse than the repair
# left it. Setup is repaired again on the new routes, hold kept, until the stage holds its own
# margin. Each round reroutes only the nets that it changed; three rounds bound the stage.
set setup_round 0
while {$setup_round < 3 && [worst_slack -corner slow -max] < $setup_margin(global_route)} {
  incr setup_round
  global_route -start_incremental
  repair_timing -setup -setup_margin $global_route_target
  free_test_inputs
  repair_timing -hold -hold_margin $hold_margin
  hold_test_inputs
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_corners "setup round $setup_round"
}
report_corners repaired

# The repair on extracted wires below aims at the floor of every earlier stage where it lies
# above this stage's own margin
set routed_floor [expr {max($setup_margin(detailed_route), $earlier_floor, \
  [worst_slack -max] - $setup_margin(global_route))}]
puts [format "ROUTE setup floor on extracted wires %.3f ns" $routed_floor]

# ANTENNAS
unset_dont_use $diode_cell
repair_antennas $diode_cell -ratio_margin 30
check_placement -verbose
set_dont_use $diode_cell

# DETAILED ROUTE
# Global routes are done with the estimates, so extraction takes the technology's via values from here
apply_extraction_vias
# The time limit leaves room for fill, extraction and the GDS within one working session
set_thread_count 8
detailed_route \
  -output_drc $reports.drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 \
  -droute_time_limit 2700 \
  -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at the fast corner loses most of its margin from global routes to extraction, so the
# routed design is repaired again on extracted wires, with the same margins.
# The test inputs stay free through it, so that shift paths keep their hold repair. The
# repair command is the router's own, not OpenROAD's, so it is sourced from the tools folder.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
free_test_inputs
source $::env(ROUTED_REPAIR)
report_corners "extracted, test inputs free"
hold_test_inputs
report_corners extracted

# Extraction drops the router's metal patches, so a last pass restores them before the checks
detailed_route \
  -output_drc $reports.drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_end_iter 64 \
  -droute_time_limit 600 \
  -verbose 1
set_thread_count 4

set violations [count_markers $reports.drc.rpt]
puts "ROUTE DRC violations: $violations"
set antennas [check_antennas -report_file $reports.antenna.rpt]
puts "ROUTE antenna violations: $antennas"

# SAVE
write_db $reports.odb
write_def $reports.def

# TIMING AS ROUTED
# The last router pass moves some wires again, so the stage's own figure is taken after it, once
# the database is saved
extract_parasitics -ext_model_file $rules -for_timing
report_corners extracted
