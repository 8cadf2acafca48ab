set_thread_count 4

# DESIGN
# Both corners share one session. The design has only the two port clocks and no generated
# clock, so no latency is carried from one corner into the other.
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/5_route.odb
apply_wire_estimates
apply_extraction_vias
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use(detailed_route)

set block [ord::get_db_block]
set reports $::env(PNR_DIR)/5_eco
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
source [file join [file dirname [info script]] test_mode.tcl]
set electrical_margin 15
# The block may list drivers to resize in the first round (the cell names of one layout)
set eco_resize {}
if {[file exists $::env(BLOCK_DIR)/eco_sizes.tcl]} {
  source $::env(BLOCK_DIR)/eco_sizes.tcl
}

proc report_corners {label} {
  foreach corner $::timing_corners {
    puts [format "SLACK %s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

proc count_violations {} {
  set counts [dict create]
  dict set counts setup [sta::endpoint_violation_count max]
  dict set counts hold [sta::endpoint_violation_count min]
  free_test_inputs
  dict set counts hold_test [sta::endpoint_violation_count min]
  hold_test_inputs
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout [sta::max_fanout_violation_count]
  return $counts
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

proc total_of {counts} {
  set total 0
  dict for {kind count} $counts {
    incr total $count
  }
  return $total
}

proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $table
}

file delete $reports.drc.rpt $reports.antenna.rpt

# UNCHANGED DATABASE
# Extraction drops the router's metal patches, so the database is saved before it. A repair
# below saves it again after its own routing.
write_db $reports.odb

# TIMING ON EXTRACTED WIRES
# Violations are counted as sign-off counts them: negative setup or hold slack at either corner,
# hold also with the test inputs free for the shift paths, and broken slew, capacitance and
# fanout limits.
extract_parasitics -ext_model_file $rules -for_timing
report_corners extracted
set violations [count_violations]
puts "ECO violations before: $violations"

if {[total_of $violations] == 0} {
  puts "ECO no change needed: no setup, hold, slew, capacitance or fanout violation"
}

# REPAIR ROUNDS
# Each round repairs on extracted wires, routes the changes and extracts again. The first round
# runs even with no violation counted, for the electrical margin below. A hold repair can cost
# setup elsewhere, so a round that leaves violations is followed by another, three at most.
set round 0
while {($round == 0 || [total_of $violations] > 0) && $round < 3} {
  incr round
  set old_cells [cell_table $block]

  # Each repair runs only for its own kind of violation, because the setup repair also resizes
  # cells on paths that meet timing. New and resized cells take estimated wires until they are
  # routed, the rest keep their extracted ones.
  global_route -start_incremental
  # The block's resizes come first, so that the repairs below time the new cells
  if {$round == 1} {
    foreach {name old_master master_name} $eco_resize {
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO resize: no instance $name or no cell $master_name"
      }
      if {[[$inst getMaster] getName] ne $old_master} {
        error "ECO resize: $name is [[$inst getMaster] getName], not $old_master, on this layout"
      }
      if {![$inst swapMaster $master]} {
        error "ECO resize: $name ($old_master) does not take $master_name"
      }
      puts "ECO resize $name $old_master -> $master_name"
    }
  }
  # Counted on the router's nominal extraction, slew and capacitance can pass here and fail at
  # sign-off's maximum RC, 12% higher, so the first round always repairs them with the margin
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  if {[dict get $violations setup] > 0} {
    repair_timing -setup -setup_margin $setup_margin(detailed_route)
  }
  if {[dict get $violations hold] > 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {[dict get $violations hold_test] > 0} {
    free_test_inputs
    repair_timing -hold -hold_margin $hold_margin
    hold_test_inputs
  }
  # Cells that were there before the round keep their places, so only new and resized cells are
  # legalized, into sites that fillers held near them. The fill stage fills what is left.
  set locked {}
  set windows {}
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      set box [$inst getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        if {[set index [lsearch -exact $locked $inst]] >= 0} {
          set locked [lreplace $locked $index $index]
        }
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # CHANGES
  set new_cells [cell_table $block]
  set touched [dict create]
  set changes 0
  dict for {name record} $old_cells {
    lassign $record master location nets
    if {![dict exists $new_cells $name]} {
      puts "ECO $round removed $name $master"
      foreach net $nets {
        dict set touched $net 1
      }
      incr changes
      continue
    }
    lassign [dict get $new_cells $name] new_master new_location new_nets
    if {$new_master ne $master} {
      puts "ECO $round resized $name $master -> $new_master"
    } elseif {$new_location ne $location} {
      puts "ECO $round moved $name $master from $location to $new_location"
    } elseif {$new_nets eq $nets} {
      continue
    } else {
      puts "ECO $round reconnected $name $master"
    }
    foreach net [concat $nets $new_nets] {
      dict set touched $net 1
    }
    incr changes
  }
  dict for {name record} $new_cells {
    if {![dict exists $old_cells $name]} {
      lassign $record master location nets
      puts "ECO $round added $name $master at $location"
      foreach net $nets {
        dict set touched $net 1
      }
      incr changes
    }
  }

  # INCREMENTAL ROUTE
  # Only the nets whose pins changed or moved lose their wires, so the router redoes those alone
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO round $round: $changes cell changes, $rerouted nets rerouted"
  global_route -end_incremental
  set_thread_count 8
  detailed_route \
    -output_drc $reports.drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -droute_time_limit 1200 \
    -verbose 1
  set_thread_count 4
  puts "ECO round $round router DRC violations: [count_markers $reports.drc.rpt]"
  puts "ECO round $round antenna violations: [check_antennas -report_file $reports.antenna.rpt]"
  write_db $reports.odb

  extract_parasitics -ext_model_file $rules -for_timing
  report_corners "extracted after ECO round $round"
  set violations [count_violations]
  puts "ECO violations after round $round: $violations"
}

if {[total_of $violations] > 0} {
  puts "ECO violations left after $round rounds: $violations"
}
