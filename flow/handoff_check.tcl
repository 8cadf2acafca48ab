set_thread_count 4

source $::env(TECH_SETUP)
set view $::env(VIEW)
puts "CHECK reading $view"

proc reject {message} {
  error "CHECK $::view cannot be used: $message"
}

proc read_view {args} {
  if {[catch {uplevel 1 $args} message]} {
    reject "[lindex $args 0] stopped: $message"
  }
  return $message
}

# The abstract gives the signal pins and their directions. Its own session has checked them
# against the block's ports.
proc abstract_pins {} {
  read_lef -library $::env(VIEW_LEF)
  set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
  if {[llength $masters] != 1} {
    reject "the abstract holds [llength $masters] cells"
  }
  set pins {}
  foreach mterm [[lindex $masters 0] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return [list [[lindex $masters 0] getName] $pins]
}

proc compare_pins {what found wanted} {
  foreach name [dict keys $wanted] {
    if {![dict exists $found $name]} {
      reject "$what lacks pin $name"
    }
    if {[dict get $found $name] ne [dict get $wanted $name]} {
      reject "$what has $name as [dict get $found $name], the abstract as [dict get $wanted $name]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $wanted $name]} {
      reject "$what has pin $name, which the abstract lacks"
    }
  }
}

switch -- [file extension $view] {
  .lef {
    # ABSTRACT
    # Each layer up to TopMetal1 must be blocked over the die, and each layer below TopMetal1 must
    # leave the keep-out open. Every signal pin must lie on the pin edge, and supply pins on
    # TopMetal1 alone. Releases before 4.0 name no keep-out corner or pin edge, and have them at
    # the northeast and the south.
    source $::env(BLOCK_DIR)/settings.tcl
    if {![info exists keepout_corner]} {
      set keepout_corner northeast
    }
    if {![info exists pin_edge]} {
      set pin_edge south
    }
    read_lef $tech_lef
    lassign [abstract_pins] top pins
    set db [ord::get_db]
    set abstract [$db findMaster $top]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set width [$abstract getWidth]
    set height [$abstract getHeight]
    if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
      reject "the abstract measures [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um,\
        the settings $die_width x $die_height um"
    }

    set side [expr {round($keepout * $dbu)}]
    switch -- $keepout_corner {
      northeast {set keepout_box [list [expr {$width - $side}] [expr {$height - $side}] $width $height]}
      southeast {set keepout_box [list [expr {$width - $side}] 0 $width $side]}
      northwest {set keepout_box [list 0 [expr {$height - $side}] $side $height]}
      southwest {set keepout_box [list 0 0 $side $side]}
      default {reject "keepout_corner $keepout_corner is no corner"}
    }
    lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
    set covered {}
    foreach box [$abstract getObstructions] {
      set name [[$box getTechLayer] getName]
      dict lappend covered $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$name ne "TopMetal1" && [$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1
          && [$box yMax] > $keepout_y0 && [$box yMin] < $keepout_y1} {
        reject "the abstract blocks the $keepout_corner keep-out on $name"
      }
    }
    set pin_level [[[$db getTech] findLayer TopMetal1] getRoutingLevel]
    set blocked {}
    foreach layer [[$db getTech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $pin_level} {
        continue
      }
      set name [$layer getName]
      set area 0.0
      if {[dict exists $covered $name]} {
        foreach box [dict get $covered $name] {
          lassign $box x0 y0 x1 y1
          set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        }
      }
      set wanted [expr {double($width) * $height}]
      if {$name ne "TopMetal1"} {
        set wanted [expr {$wanted - double($side) * $side}]
      }
      if {abs($area - $wanted) > 1.0} {
        reject "the abstract does not block $name over the die outside the keep-out"
      }
      lappend blocked $name
    }

    set signal_pins 0
    set straps {}
    foreach mterm [$abstract getMTerms] {
      set name [$mterm getName]
      set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
      if {!$supply} {
        incr signal_pins
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$supply} {
            if {$layer ne "TopMetal1"} {
              reject "supply pin $name has a shape on $layer"
            }
            dict incr straps $name
            continue
          }
          switch -- $pin_edge {
            south {set on_edge [expr {[$box yMin] == 0}]}
            north {set on_edge [expr {[$box yMax] == $height}]}
            west {set on_edge [expr {[$box xMin] == 0}]}
            east {set on_edge [expr {[$box xMax] == $width}]}
            default {reject "pin_edge $pin_edge is no edge"}
          }
          if {!$on_edge} {
            reject "pin $name is not on the $pin_edge edge"
          }
          if {[info exists pin_layer] && $layer ne $pin_layer} {
            reject "pin $name is on $layer, not on $pin_layer"
          }
        }
      }
    }
    if {$signal_pins == 0} {
      reject "the abstract has $signal_pins signal pins"
    }
    puts "CHECK abstract: $top [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, $signal_pins signal\
      pins on the $pin_edge edge, supply straps on TopMetal1: $straps"
    puts "CHECK abstract: blocked outside the $keepout_corner keep-out: $blocked"
  }

  .v {
    # NETLIST
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
    foreach liberty_file $liberty(slow) {
      read_liberty $liberty_file
    }
    lassign [abstract_pins] top pins
    read_view read_verilog $view
    read_view link_design $top

    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
    compare_pins "the netlist" $ports $pins

    set masters {}
    foreach inst [$block getInsts] {
      dict incr masters [[$inst getMaster] getName]
    }
    set macros 0
    foreach master [dict keys $masters] {
      if {[llength [get_lib_cells -quiet */$master]] == 0} {
        reject "cell $master has no timing model"
      }
      if {[[[ord::get_db] findMaster $master] isBlock]} {
        incr macros [dict get $masters $master]
      }
    }
    if {$macros == 0} {
      reject "the netlist holds no SRAM"
    }
    puts "CHECK netlist: [llength [$block getInsts]] instances of [dict size $masters] cells,\
      $macros SRAMs, [dict size $ports] ports as in the abstract"
  }

  .spef {
    # PARASITICS
    # Only drivers without a load may lack parasitics: the unused SRAM outputs, which the
    # extraction skips, and the open outputs of spare cells, which are on no net.
    foreach liberty_file $liberty($::env(CORNER)) {
      read_liberty $liberty_file
    }
    read_db $::env(PNR_DIR)/6_final.odb
    if {![read_view read_spef $view]} {
      reject "read_spef failed"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]

    set section ""
    set found {}
    set unloaded 0
    foreach line [split [string trim $report] \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set found $section $count
      } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]] > 0} {
          reject "net [get_full_name $net] has loads but no parasitics"
        }
        incr unloaded
      } else {
        reject "unexpected line in the annotation report: $line"
      }
    }
    if {[dict keys $found] ne {unannotated {partially unannotated}}} {
      reject "the annotation report has no count of drivers"
    }
    if {[dict get $found "partially unannotated"] > 0} {
      reject "[dict get $found {partially unannotated}] drivers have partial parasitics"
    }
    if {$unloaded != [dict get $found unannotated]} {
      reject "the annotation report lists $unloaded of [dict get $found unannotated] drivers"
    }
    puts "CHECK parasitics: [llength [[ord::get_db_block] getNets]] nets, every driver with a load annotated,\
      $unloaded without a load not"
  }

  .lib {
    # TIMING VIEW
    read_lef $tech_lef
    lassign [abstract_pins] top pins
    read_view read_liberty $view
    set libraries [get_libs *]
    set name [file rootname [file tail $view]]
    if {[llength $libraries] != 1 || [get_name [lindex $libraries 0]] ne $name} {
      reject "the library is not named $name"
    }
    set cells [get_lib_cells */*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
      reject "the library holds [llength $cells] cells, wanted one named $top"
    }
    set cell [lindex $cells 0]
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    compare_pins "the library" $lib_pins $pins

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      dict lappend arcs [get_name [$arc_set to]] [$arc_set role]
    }
    if {[dict size $arcs] == 0} {
      reject "the cell has no timing arc"
    }

    # In shift mode every chain end must be timed: scan inputs by setup and hold, scan outputs
    # from the clock. So must each test input that the view's constraints do not hold.
    if {$::env(MODE) eq "shift"} {
      source $::env(BLOCK_DIR)/settings.tcl
      set wanted_roles [list $scan_in_port {setup hold} $scan_out_port {{Reg Clk to Q}}]
      set source [open $::env(SDC)]
      set held [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read $source]]
      close $source
      foreach port $test_ports {
        if {$port ni [dict values $held]} {
          lappend wanted_roles $port {setup hold}
        }
      }
      set scan_ports 0
      foreach pin [dict keys $lib_pins] {
        regsub {\[\d+\]$} $pin {} bus
        if {![dict exists $wanted_roles $bus]} {
          continue
        }
        incr scan_ports
        foreach role [dict get $wanted_roles $bus] {
          if {![dict exists $arcs $pin] || $role ni [dict get $arcs $pin]} {
            reject "scan port $pin has no $role arc"
          }
        }
      }
      if {$scan_ports == 0} {
        reject "the cell has no scan port"
      }
      puts "CHECK timing view: $scan_ports scan ports carry their arcs"
    }
    puts "CHECK timing view: $name, one cell $top with [dict size $lib_pins] pins as in the abstract,\
      [llength [$cell timing_arc_sets]] arc sets on [dict size $arcs] pins"
  }

  .sdc {
    # CONSTRAINTS
    # The clocks and the held inputs must be those of the mode's own constraints, and every
    # other port must be constrained and loaded.
    foreach liberty_file $liberty($::env(CORNER)) {
      read_liberty $liberty_file
    }
    read_db $::env(PNR_DIR)/6_final.odb
    read_view read_sdc $view

    set source [open $::env(SDC)]
    set text [read $source]
    close $source
    set wanted_clocks [regexp -all -inline -line {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $text]
    set wanted_cases [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text]
    if {[llength $wanted_clocks] == 0} {
      reject "no clock found in $::env(SDC)"
    }

    set clock_ports {}
    foreach {-> name period} $wanted_clocks {
      # The functional constraints take the core period from design.json, which make passes on
      if {$period eq {$core_period}} {
        if {![info exists ::env(CORE_PERIOD_NS)]} {
          reject "clock $name takes the core period, and CORE_PERIOD_NS is not set"
        }
        set period $::env(CORE_PERIOD_NS)
      }
      if {![string is double -strict $period]} {
        reject "clock $name has a period of $period in $::env(SDC), which is no number"
      }
      set clock [get_clocks -quiet $name]
      if {$clock eq ""} {
        reject "clock $name is missing"
      }
      if {abs([get_property $clock period] - $period) > 1e-4} {
        reject "clock $name has a period of [get_property $clock period] ns, wanted $period ns"
      }
      if {![$clock is_propagated]} {
        reject "clock $name is not propagated"
      }
      foreach port [get_property $clock sources] {
        lappend clock_ports [get_name $port]
      }
    }
    if {[llength [all_clocks]] != [llength $wanted_clocks] / 3} {
      reject "[llength [all_clocks]] clocks, wanted [expr {[llength $wanted_clocks] / 3}]"
    }

    set held {}
    foreach {-> value name} $wanted_cases {
      set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
      if {$found ne $value} {
        reject "$name is held at $found, wanted $value"
      }
      lappend held $name
    }

    set timed 0
    foreach port [all_inputs] {
      set name [get_name $port]
      if {$name in $clock_ports || $name in $held} {
        continue
      }
      if {[llength [find_timing_paths -from $port -path_delay max]] == 0} {
        reject "input $name reaches no constrained endpoint"
      }
      incr timed
    }
    foreach port [all_outputs] {
      if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
        reject "output [get_name $port] has no constrained path"
      }
      incr timed
    }
    foreach port [concat [all_inputs] [all_outputs]] {
      if {[sta::port_ext_pin_cap $port max] <= 0.0} {
        reject "port [get_name $port] has no load"
      }
    }
    puts "CHECK constraints: clocks [lsort $clock_ports], held [lsort $held], $timed ports timed and\
      every port loaded"
  }

  default {
    reject "no check for this kind of view"
  }
}
