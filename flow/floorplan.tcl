set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach liberty_file $liberty(slow) {
  read_liberty $liberty_file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin ne "NULL" && $twin ne $master} {
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# OUTLINE
# Utilization counts standard cells (scan flops, clock gates and repair buffers in) and macros
# over the core less the keep-out. Scan growth is exact from the twins' areas, and repair growth
# is the block's figure from its first placement.
set margin_x [expr {$core_inset_sites * $site_width}]
set margin_y [expr {$core_inset_rows * $row_height}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth) + $macro_area}]
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) \
  - max(0.0, $keepout - $margin_x) * max(0.0, $keepout - $margin_y)}]

puts [format "FLOORPLAN cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "FLOORPLAN die %.2f x %.2f um, core less keep-out %.0f um2, expected utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * $placed_area / $core_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# The kit's LEF pitches miss the cell grid, so tracks follow the sites and rows instead
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS, KEEP-OUT AND PINS
source $::env(BLOCK_DIR)/floorplan.tcl

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# READ REGISTERS
# Each wrapper's read register, which the macro output drives directly, is held in a strip
# along the macro's pin edge. The kit's SRAMs have their pins on the south edge in R0.
set strip [expr {$read_register_strip * $dbu}]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {max([$box yMin] - $strip, round($margin_y * $dbu))}]
    set top [$box yMin]
  } else {
    set bottom [$box yMax]
    set top [expr {min([$box yMax] + $strip, round(($die_height - $margin_y) * $dbu))}]
  }
  set region [odb::dbRegion_create $block "read_registers_[llength [$block getRegions]]"]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[[$load getInst] getMaster] getName]]} {
        $region addInst [$load getInst]
      }
    }
  }
  puts "FLOORPLAN [llength [$region getRegionInsts]] read registers held at [$inst getName]"
}

# SPARE MODULES
source [file join [file dirname [info script]] spare_modules.tcl]

# SAVE
set output $::env(PNR_DIR)/1_floorplan
write_db $output.odb
write_def $output.def
