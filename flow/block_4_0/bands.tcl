# Placement reports of this floorplan's bands and west column, called by the placement stage
proc macro_box {block name} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match "*${name}*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $name"
}

# MACRO STACKS
# Nets with pins on both sides of a stack of two factor rows cross it in the west column on Metal2
# and Metal4, or over the macros on TopMetal1 between the supply straps
proc report_channel_crossings {block} {
  set dbu [$block getDbUnitsPerMicron]
  set west [[macro_box $block u_factor_bank_0] xMin]
  set column_tracks [expr {2 * int(($west - [[$block getCoreArea] xMin]) / ($::site_width * $dbu))}]
  foreach {stack top_row bottom_row} {upper u_factor_bank_0 u_factor_bank_2 lower u_factor_bank_4 u_factor_bank_6} {
    set stack_top [[macro_box $block $top_row] yMax]
    set stack_bottom [[macro_box $block $bottom_row] yMin]
    set crossing 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set above 0
      set below 0
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {$y >= $stack_top} {
          set above 1
        } elseif {$y <= $stack_bottom} {
          set below 1
        }
      }
      if {$above && $below} {
        incr crossing
      }
    }
    puts "CHANNEL $crossing nets cross the $stack factor rows, $column_tracks vertical tracks on Metal2 and Metal4 in the west column"
  }
}

# NORTH BAND
# The band holds assembly, config_store and the macros' read registers. Lane logic placed there
# crosses the upper factor rows with every net, so global placement sees a density cap over the
# band, less the read-register strips. The cap is taken off before legalization, since the spare
# modules stand fixed inside the band.
proc north_band_blockage {block density} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set west [expr {[[macro_box $block u_factor_bank_0] xMin] / $dbu - $::macro_halo}]
  set bottom [expr {[[macro_box $block u_factor_bank_0] yMax] / $dbu + $::read_register_strip}]
  set top [expr {[[macro_box $block u_const_bank_0] yMin] / $dbu - $::read_register_strip}]
  set east [expr {[[$block getCoreArea] xMax] / $dbu}]
  puts [format "NORTH BAND cells held to %d%% from %.1f to %.1f um during global placement" $density $bottom $top]
  return [create_blockage -region [list $west $bottom $east $top] -max_density $density]
}

# BAND LOADS
# Cells against the free rows of the north band, the middle region, the south band and the two
# parts of the west column beside the macro rows
proc report_band_loads {block} {
  set core [$block getCoreArea]
  set west [expr {[[macro_box $block u_factor_bank_0] xMin] - round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set north_row [macro_box $block u_const_bank_0]
  set upper [macro_box $block u_factor_bank_0]
  set upper_inner [macro_box $block u_factor_bank_2]
  set lower_inner [macro_box $block u_factor_bank_4]
  set lower [macro_box $block u_factor_bank_6]
  set south_row [macro_box $block u_sched_bank]
  foreach {band x0 y0 x1 y1} [list \
    north $west [$upper yMax] [$core xMax] [$north_row yMin] \
    middle [$core xMin] [$lower_inner yMax] [$core xMax] [$upper_inner yMin] \
    south $west [$south_row yMax] [$core xMax] [$lower yMin] \
    west_north [$core xMin] [$upper_inner yMin] $west [$core yMax] \
    west_south [$core xMin] [$core yMin] $west [$lower_inner yMax]] {
    set rows [row_area $block $x0 $y0 $x1 $y1]
    set cells [cell_area $block $x0 $y0 $x1 $y1]
    puts [format "BAND %-10s %5.1f%% of %.0f um2 of rows" $band [expr {100.0 * $cells / $rows}] $rows]
  }
}
