set_thread_count 4

# DESIGN
# Release 3.0's final database, fill included. Nothing of it moves or changes size: each spare
# takes sites that a filler held, and only those fillers are removed.
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
source $::env(BLOCK_DIR)/spares.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(RELEASE_DIR)/6_final.odb
apply_wire_estimates
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use(detailed_route)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_DIR)/5_spares
set fanout_limit 8

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# FREE SITES
source [file join [file dirname [info script]] free_sites.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# CRITICAL CLOCK NETS
# A new load delays the registers below its clock net by a few picoseconds. So no module joins a
# net that only the capturing side of a hold path, or only the launching side of a setup path,
# runs through, where the path's slack is near the sign-off figure.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc clock_nets {inst} {
  set nets {}
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq $::clock_gate_cell} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

set protected [dict create]
foreach {side corner slack} [list min fast $spare_hold_guard max slow $spare_setup_guard] {
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max $slack \
      -group_path_count 10000 -endpoint_path_count 1] {
    set ends {}
    foreach point {startpoint endpoint} {
      set pin [get_full_name [get_property $path_end $point]]
      set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      lappend ends [expr {$inst eq "NULL" ? {} : [clock_nets $inst]}]
    }
    lassign $ends launch capture
    set early [expr {$side eq "min" ? $capture : $launch}]
    set other [expr {$side eq "min" ? $launch : $capture}]
    foreach net $early {
      if {$net ni $other} {
        dict set protected $net 1
      }
    }
  }
}
puts "SPARES [dict size $protected] clock nets on one side only of the hold paths within $spare_hold_guard ns and the setup paths within $spare_setup_guard ns"

# CLOCK PARENTS
# Nets that feed leaf buffers and have room for one more, driven by a strong buffer. A module's
# leaf buffer takes the nearest, as a fix's new register takes a copy of its neighbour's leaf, so
# its flops get the latency and the clock gate of the registers around them. Nets of the SRAM
# clock leads are left alone, since their arrival is set by hand.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc drives_flops {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK" \
        && [regexp {^sg13g2_sdf} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set parents {}
foreach clock $clock_ports {
  set queue [list [list [[$block findBTerm $clock] getNet] $clock NULL]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net source driver
    set queue [lrange $queue 1 end]
    set buffers {}
    set leaves 0
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set master [[$inst getMaster] getName]
      set child [output_net $inst]
      if {[string match sram_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        incr others
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && $child ne "NULL"} {
        lappend buffers $inst
        lappend queue [list $child $source $inst]
        if {[drives_flops $child]} {
          incr leaves
        }
      } elseif {$master eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
        incr others
        lappend queue [list [output_net $inst] "$source via [$inst getName]" $inst]
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength $buffers] > 0 && $leaves == [llength $buffers] && $driver ne "NULL"
        && [regexp {^sg13g2_buf_(8|16)$} [[$driver getMaster] getName]]
        && ![dict exists $protected [$net getName]]} {
      lappend parents [list $net $source $buffers]
    }
  }
}
puts "SPARES [llength $parents] leaf parent nets on [join $clock_ports {, }]"

proc nearest_parent {x y} {
  global parents fanout_limit
  set best ""
  foreach parent $parents {
    lassign $parent net clock loads
    if {[input_count $net] >= $fanout_limit} {
      continue
    }
    foreach inst $loads {
      lassign [$inst getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net $clock $inst]
      }
    }
  }
  if {$best eq ""} {
    error "no clock parent with room for a module at $x $y"
  }
  return $best
}

# GRID
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set grid_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set column_step [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set row_step [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]

# MODULE CONTENTS
set tied_inputs 0
set module {}
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend module [list ${kind}_$index $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK" \
        && $kind ne "diode"} {
      incr tied_inputs $count
    }
  }
}
set tie_count [expr {($tied_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend module [list low_$index [$db findMaster $spare_tie_low]]
}
lappend module [list clock [$db findMaster $spare_clock_buffer]]
set module [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $module]
puts "SPARES module of [llength $module] cells, $tied_inputs tied inputs on $tie_count tie cells"

# ROUTING SET-UP
# The router keeps its global routes from here, so that only the nets that the spares touch are
# routed again
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -start_incremental

# PLACEMENT
# Each module takes the free sites nearest its grid point. SPARE_MODULES limits the count for a
# trial.
set module_limit [expr {[info exists ::env(SPARE_MODULES)] ? $::env(SPARE_MODULES) : 1000000}]
set widths [lmap cell $module {[lindex $cell 1] getWidth}]
set added {}
set modules 0
set skipped {}
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_step)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $row_step)}]
    set prefix [format "spare_c%02d_r%02d" $column $row_index]
    if {$modules >= $module_limit} {
      break
    }
    set places [plan_sites $widths $x $y $reach]
    if {$places eq ""} {
      lappend skipped [format "%s (%.0f, %.0f)" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    commit_plan
    incr modules

    foreach cell $module place $places {
      lassign $cell kind master
      lassign $place row_y left
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      put_on_site $inst $row_y $left
      set cells($kind) $inst
      lappend added $inst
    }

    # Ties, with the flops' reset held asserted so that they never switch
    set tie_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
      set net [odb::dbNet_create $block ${prefix}_tie_$index]
      [$cells(low_$index) findITerm L_LO] connect $net
      lappend tie_nets $net
    }
    set tied 0
    foreach cell [lsort -index 0 $module] {
      set kind [lindex $cell 0]
      if {[regexp {^(low|clock|diode|high)} $kind]} {
        continue
      }
      foreach iterm [$cells($kind) getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
        incr tied
      }
    }

    # Clock
    # A module far from its parent net gets a feed buffer beside the net's nearest load, so that
    # the parent net only gains a short stub
    lassign [$cells(clock) getLocation] cx cy
    lassign [nearest_parent $cx $cy] distance parent clock nearest
    set clock_net [odb::dbNet_create $block ${prefix}_clock_net]
    $clock_net setSigType CLOCK
    set feed $parent
    if {$distance > $spare_clock_reach * $dbu} {
      lassign [$nearest getLocation] nx ny
      set feed_master [$db findMaster $spare_clock_feed]
      set places [plan_sites [list [$feed_master getWidth]] $nx $ny $reach]
      if {$places eq ""} {
        error "no free site for the clock feed of $prefix near [$nearest getName]"
      }
      commit_plan
      set feed_inst [odb::dbInst_create $block $feed_master ${prefix}_clock_feed]
      put_on_site $feed_inst {*}[lindex $places 0]
      lappend added $feed_inst
      set feed [odb::dbNet_create $block ${prefix}_clock_feed_net]
      $feed setSigType CLOCK
      [$feed_inst findITerm A] connect $parent
      [$feed_inst findITerm X] connect $feed
    }
    [$cells(clock) findITerm A] connect $feed
    [$cells(clock) findITerm X] connect $clock_net
    foreach cell $module {
      set kind [lindex $cell 0]
      if {[regexp {^flop} $kind]} {
        [$cells($kind) findITerm CLK] connect $clock_net
      }
    }
    dict lappend clock_parents [$parent getName] $prefix
    puts [format "SPARES %s at %.0f %.0f on %s through %s, %.0f um from its nearest load" $prefix \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock [$parent getName] [expr {$distance / double($dbu)}]]
  }
}
foreach name $skipped {
  puts "SPARES no room for module $name"
}
puts "SPARES [llength $added] cells in $modules modules, [llength $removed_fillers] fillers removed"
global_connect
check_placement -verbose

# ROUTING
# New nets have no wires yet, and each parent clock net gains a load, so it is routed again
set changed [lmap name [dict keys $clock_parents] {$block findNet $name}]
set routed [route_changes $changed $reports spare_route]
puts "SPARES [llength $routed] existing nets rerouted, [dict size $clock_parents] of them parent clock nets"

# ADDED CELLS
set file [open $::env(PNR_DIR)/spares_added.tsv w]
puts $file "instance\tmaster\tx_um\ty_um"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

# SAVE
write_db $reports.odb
