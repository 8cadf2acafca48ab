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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set abstract_lef $::env(VIEW_LEF)
file mkdir [file dirname $abstract_lef]

# KEEP-OUT
# Releases before 4.0 name no corner and have the keep-out at the northeast
if {![info exists keepout_corner]} {
  set keepout_corner northeast
}
set side [expr {round($keepout * $dbu)}]
switch -- $keepout_corner {
  northeast {set keepout_box [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]}
  southeast {set keepout_box [list [expr {[$die xMax] - $side}] [$die yMin] [$die xMax] [expr {[$die yMin] + $side}]]}
  northwest {set keepout_box [list [$die xMin] [expr {[$die yMax] - $side}] [expr {[$die xMin] + $side}] [$die yMax]]}
  southwest {set keepout_box [list [$die xMin] [$die yMin] [expr {[$die xMin] + $side}] [expr {[$die yMin] + $side}]]}
  default {error "keepout_corner $keepout_corner is no corner"}
}

# The database keeps its own blockages over the keep-out, and they must lie at the corner that
# the settings give, since the abstract opens that corner to the chip
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout_box} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer $keepout_layers {
  if {$layer ni $covered} {
    error "the $keepout_corner keep-out has no blockage on $layer in the database"
  }
}
puts "KEEP-OUT $keepout_corner [lmap value $keepout_box {expr {$value / double($dbu)}}] blocked in the database on $covered"

# NETLIST
write_verilog -remove_cells $fill_cells $::env(VIEW_NETLIST)

# PARASITICS
apply_extraction_vias
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)

# ABSTRACT
# Every layer that carries a shape is blocked over the die, so the chip routes over the block on
# TopMetal2 alone and joins the supply pins from there. The keep-out is then opened again below
# TopMetal1, where the chip places its ring oscillators. TopMetal1 stays blocked, because the
# block's straps cross the keep-out.
write_abstract_lef -bloat_occupied_layers $abstract_lef

lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
set open_boxes [list \
  [list [$die xMin] [$die yMin] [$die xMax] $keepout_y0] \
  [list [$die xMin] $keepout_y1 [$die xMax] [$die yMax]] \
  [list [$die xMin] $keepout_y0 $keepout_x0 $keepout_y1] \
  [list $keepout_x1 $keepout_y0 [$die xMax] $keepout_y1]]
set open_rects {}
foreach box $open_boxes {
  lassign $box x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    set microns [lmap value $box {string trimright [string trimright [format %.3f [expr {$value / double($dbu)}]] 0] .}]
    lappend open_rects "     RECT  [join $microns] ;"
  }
}

set file [open $abstract_lef]
set lines [split [read $file] "\n"]
close $file
set layer ""
set in_obstructions 0
set opened 0
set edited {}
foreach line $lines {
  set words [string map {; " ; "} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstructions 1
  } elseif {[lindex $words 0] eq "END"} {
    set in_obstructions 0
  } elseif {[lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$in_obstructions && [lindex $words 0] eq "RECT" && $layer ne "TopMetal1"} {
    set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
    if {$box eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
      lappend edited {*}$open_rects
      incr opened
      continue
    }
  }
  lappend edited $line
}
set file [open $abstract_lef w]
puts -nonewline $file [join $edited "\n"]
close $file
puts "ABSTRACT $keepout_corner keep-out opened on $opened layers"
