source $::env(TECH_SETUP)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# ADDED CELLS
# Every cell that the ECO lists as added, spares and margin buffers, is highlighted
set names {}
foreach list_file $::env(ADDED) {
  set file [open $list_file]
  gets $file header
  while {[gets $file line] >= 0} {
    lappend names [lindex [split $line "\t"] 0]
  }
  close $file
}
if {[llength $names] == 0} {
  error "no added cells in $::env(ADDED)"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Blockages/*" visible true
foreach name $names {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width 1600 $::env(IMAGE)
exit
