set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/5_spares.odb
apply_wire_estimates
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use $dont_use(detailed_route)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(PNR_DIR)/5_route
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "SLACK %s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

source [file join [file dirname [info script]] free_sites.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# LOAD SPLITS
# split_loads NET DRIVER LOADS CELL NAME: the loads move to a new buffer on a free site beside the
# driver, so the driver sees a short wire. A net named by synthesis is taken only with the driver
# and loads that the change states, because another netlist can give the name to another net.
set split_reach [expr {round(30 * $dbu)}]
set split_nets {}
set added {}

# Pins are compared without the escapes of the instance names, which a Tcl list drops
proc pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc split_loads {net_name driver loads master_name name} {
  global block db split_reach split_nets added dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set found_driver {}
  set found_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found_driver [pin_name $iterm]
    } elseif {[$iterm isInputSignal]} {
      dict set found_loads [pin_name $iterm] $iterm
    }
  }
  set driver [string map {\\ ""} $driver]
  if {$found_driver ne [list $driver]} {
    error "net $net_name is driven by {$found_driver}, the change states $driver"
  }
  set loads [string map {\\ ""} $loads]
  foreach load $loads {
    if {![dict exists $found_loads $load]} {
      error "net $net_name has no load $load"
    }
  }

  set driver_inst NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_inst [$iterm getInst]
    }
  }
  lassign [$driver_inst getLocation] x y
  set master [$db findMaster $master_name]
  set places [plan_sites [list [$master getWidth]] $x $y $split_reach]
  if {$places eq ""} {
    error "no free site for $name near $driver"
  }
  commit_plan
  set buffer [odb::dbInst_create $block $master $name]
  put_on_site $buffer {*}[lindex $places 0]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set iterm [dict get $found_loads $load]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  lappend split_nets $net $new_net
  lappend added $buffer
  lassign [$buffer getLocation] bx by
  puts [format "MARGIN %s %s at %.2f %.2f drives %s" $name $master_name [expr {$bx / double($dbu)}] \
    [expr {$by / double($dbu)}] [join $loads {, }]]
}

# CHANGE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
global_route -start_incremental
source $::env(BLOCK_DIR)/margin_splits.tcl
global_connect
check_placement -verbose

# ROUTING
set routed [route_changes $split_nets $reports margin]
puts "MARGIN [llength $added] cells added, [llength $routed] nets rerouted"

# ADDED CELLS
set file [open $::env(PNR_DIR)/margin_added.tsv w]
puts $file "instance\tmaster\tx_um\ty_um"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

# SAVE
write_db $reports.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules -for_timing
report_corners extracted
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports.timing.rpt
