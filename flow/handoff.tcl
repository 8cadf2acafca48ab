set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
foreach liberty_file $liberty(slow) {
  read_liberty $liberty_file
}
read_db $::env(PNR_DIR)/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set top [$block getName]
set abstract_lef $::env(VIEW_LEF)
file mkdir [file dirname $abstract_lef]

# NETLIST
write_verilog -remove_cells $fill_cells $::env(VIEW_NETLIST)

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)

# ABSTRACT
# Every layer that carries a shape is blocked over the die, so the chip routes over the block on
# TopMetal2 alone and joins the supply pins from there. The northeast keep-out is then opened
# again below TopMetal1, since the chip places its ring oscillators there.
write_abstract_lef -bloat_occupied_layers $abstract_lef

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set full_rect [format {RECT  0 0 %.2f %.2f ;} $width $height]
set open_rects [format {RECT  0 0 %.2f %.2f ;%s     RECT  0 %.2f %.2f %.2f ;} $width [expr {$height - $keepout}] \
  "\n" [expr {$height - $keepout}] [expr {$width - $keepout}] $height]

set file [open $abstract_lef]
set lines [split [read $file] "\n"]
close $file
set layer ""
set opened 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  }
  if {[string trim $line] eq $full_rect && $layer ne "TopMetal1"} {
    set line "     $open_rects"
    incr opened
  }
  lappend edited $line
}
set file [open $abstract_lef w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "ABSTRACT keep-out opened on $opened layers"

# ABSTRACT CHECK
# The abstract is read back as a library cell. Each layer up to TopMetal1 must be blocked over
# the die, and each layer below TopMetal1 must leave the keep-out open.
read_lef -library $abstract_lef
set abstract [$db findMaster $top]
set keepout_x [expr {[$die xMax] - round($keepout * $dbu)}]
set keepout_y [expr {[$die yMax] - round($keepout * $dbu)}]
set covered {}
foreach box [$abstract getObstructions] {
  set name [[$box getTechLayer] getName]
  dict lappend covered $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$name ne "TopMetal1" && [$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
    error "the abstract blocks the keep-out on $name"
  }
}
set pin_level [[[$db getTech] findLayer TopMetal1] getRoutingLevel]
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
  set wanted [expr {double([$die xMax]) * [$die yMax]}]
  if {$name ne "TopMetal1"} {
    set wanted [expr {$wanted - double([$die xMax] - $keepout_x) * ([$die yMax] - $keepout_y)}]
  }
  if {abs($area - $wanted) > 1.0} {
    error "the abstract leaves $name open outside the keep-out"
  }
  lappend blocked $name
}

if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
  error "the abstract has [llength [$abstract getMTerms]] pins for [llength [$block getBTerms]] ports"
}
set signal_pins 0
set straps {}
foreach mterm [$abstract getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "TopMetal1"} {
        error "supply pin [$mterm getName] has a shape on $layer"
      }
      if {!$supply && [$box yMin] > [$die yMin]} {
        error "pin [$mterm getName] is not on the south edge"
      }
      if {$supply} {
        dict incr straps [$mterm getName]
      }
    }
  }
  if {!$supply} {
    incr signal_pins
  }
}
puts "ABSTRACT $signal_pins signal pins on the south edge, supply straps on TopMetal1: $straps"
puts "ABSTRACT blocked outside the keep-out: $blocked"
