set_thread_count 4

# DESIGN
# A metal-only change: spare cells already in the base layers are joined to the logic, and no
# cell is added, moved or resized. The change file names the nets and the spares' kinds.
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_DIR)/6_metal
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
source [file join [file dirname [info script]] eco_route.tcl]

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "SLACK %s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

extract_parasitics -ext_model_file $rules -for_timing
report_corners "extracted before the change"
set cells_before [llength [$block getInsts]]

# SPARES
# A spare is known by its connections: every input on a tie cell's net and no output on a net.
# A diode is a spare while its pin is on no net.
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc is_spare {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {[$mterm getSigType] eq "SIGNAL"} {
      if {$net eq "NULL" && [[$inst getMaster] getName] eq $::diode_cell} {
        incr inputs
      } elseif {$net eq "NULL" || ![tie_net $net]} {
        return 0
      } else {
        incr inputs
      }
    }
  }
  return [expr {$inputs > 0}]
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(fill|tie)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_spare $inst]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $spares {
  puts "METAL [llength $insts] spare $master"
}

# The unused spare of the cell nearest to the point
proc take_spare {master_name x y} {
  global spares
  set best ""
  foreach inst [dict get $spares $master_name] {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no spare $master_name left"
  }
  set inst [lindex $best 1]
  dict set spares $master_name [lsearch -all -inline -not -exact [dict get $spares $master_name] $inst]
  return $inst
}

# take_spare_spread MASTER X Y: the nearest spare of the kind that leaves another one of its kind
# unused within a module's reach, so that a fix drawing from several modules keeps every kind
# in every module
set module_reach_um 60
proc take_spare_spread {master_name x y} {
  global spares dbu module_reach_um
  set reach [expr {$module_reach_um * $dbu}]
  set candidates [dict get $spares $master_name]
  set best ""
  foreach inst $candidates {
    lassign [$inst getLocation] sx sy
    set partner 0
    foreach other $candidates {
      if {$other eq $inst} {
        continue
      }
      lassign [$other getLocation] ox oy
      if {abs($ox - $sx) + abs($oy - $sy) <= $reach} {
        set partner 1
        break
      }
    }
    if {!$partner} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no spare $master_name left with a partner in its module"
  }
  set inst [lindex $best 1]
  dict set spares $master_name [lsearch -all -inline -not -exact $candidates $inst]
  lassign [$inst getLocation] sx sy
  puts [format "METAL %s %s at %.1f %.1f, %.1f um from its target" [$inst getName] $master_name \
    [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {[lindex $best 0] / double($dbu)}]]
  return $inst
}

# Takes a spare's inputs off its ties; the tie nets are routed again
set touched [dict create]
set watched [dict create]
proc free_inputs {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
      $iterm disconnect
    }
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc net_pins {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend driver $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  return [list $driver [lsort $loads]]
}

# metal_buffer_pair NET DRIVER LOAD NEAR FAR: the load moves behind two spare buffers, the
# first (cell NEAR) nearest the driver and the second (cell FAR) nearest the load, so the long
# wire runs between the spares. The net is taken only with the driver and load stated.
proc metal_buffer_pair {net_name driver load near_master far_master} {
  global block touched dbu
  set net [find_net $net_name]
  lassign [net_pins $net] found_driver found_loads
  if {$found_driver ne [list $driver] || $found_loads ne [list $load]} {
    error "net $net_name is {$found_driver} to {$found_loads}, the change states $driver to $load"
  }
  set driver_inst [$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]]
  set load_inst [$block findInst [string range $load 0 [expr {[string last / $load] - 1}]]]
  set load_iterm [$load_inst findITerm [lindex [split $load /] end]]
  dict set ::watched $load [get_property [get_pins $load] slack_max]
  set first [take_spare $near_master {*}[$driver_inst getLocation]]
  set second [take_spare $far_master {*}[$load_inst getLocation]]
  foreach spare [list $first $second] {
    free_inputs $spare
  }
  set middle [odb::dbNet_create $block ${net_name}_metal_0]
  set last [odb::dbNet_create $block ${net_name}_metal_1]
  [$first findITerm A] connect $net
  [$first findITerm X] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm X] connect $last
  $load_iterm disconnect
  $load_iterm connect $last
  foreach changed [list $net $middle $last] {
    dict set touched [$changed getName] $changed
  }
  foreach spare [list $first $second] {
    lassign [$spare getLocation] x y
    puts [format "METAL %s %s at %.1f %.1f joins %s" [$spare getName] [[$spare getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net_name]
  }
}

# ANTENNAS
# A metal-only change cannot add a diode, so each violating pin gets the nearest spare diode
proc spare_diode {net pin} {
  global diode_cell touched
  set block [ord::get_db_block]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set diode [take_spare $diode_cell {*}[$inst getLocation]]
  [$diode findITerm A] connect $net
  lassign [$diode getLocation] x y
  puts [format "METAL %s joins %s for the antenna rule at %s" [$diode getName] [$net getName] $pin]
  return $diode
}
set antenna_diode spare_diode

# CHANGE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -start_incremental
source $::env(ECO_CHANGE)

# SPARE SPACING
# The spares that are left are judged before anything is routed, since a metal-only fix cannot
# add a cell to mend the spacing afterwards
if {[info exists ::env(SPACING_CHECK)] && $::env(SPACING_CHECK) ne ""} {
  set connected_def $::env(PNR_DIR)/6_connected.def
  write_def $connected_def
  if {[catch {exec {*}$::env(SPACING_CHECK) --def $connected_def >@ stdout 2>@ stderr}]} {
    error "the spares left by the change fail the spacing check"
  }
}

# ROUTING
set added {}
set routed [route_changes [dict values $touched] $reports metal]
if {[llength [$block getInsts]] != $cells_before} {
  error "the change added or removed cells"
}
puts "METAL [llength $routed] nets routed: [join [lsort $routed] {, }]"

# SAVE
write_db $::env(PNR_DIR)/6_final.odb
write_def $::env(PNR_DIR)/final.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules -for_timing
report_corners extracted
dict for {pin before} $watched {
  puts [format "METAL setup slack at %s %.3f ns before, %.3f ns after" $pin $before \
    [get_property [get_pins $pin] slack_max]]
}
if {[info exists after_change]} {
  eval $after_change
}
