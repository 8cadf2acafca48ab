# Placement reports of this floorplan's channel and bands, called by the placement stage
proc macro_box {block name} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match "*${name}*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $name"
}

# CHANNEL CROSSINGS
# Nets with pins on both sides of the centre macro rows pass the channel on Metal2 and Metal4,
# unless they climb to Metal5 and TopMetal1 over the macros.
proc report_channel_crossings {block} {
  set dbu [$block getDbUnitsPerMicron]
  set upper [macro_box $block u_factor_bank_3]
  set lower [macro_box $block u_factor_bank_4]
  set east [macro_box $block u_const_bank_0]
  set centre_top [$upper yMax]
  set centre_bottom [$lower yMin]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set location [[$iterm getInst] getLocation]
        set y [lindex $location 1]
      }
      if {$y >= $centre_top} {
        set above 1
      } elseif {$y <= $centre_bottom} {
        set below 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set below 1
    }
    if {$above && $below} {
      incr crossing
    }
  }
  set channel_tracks [expr {2 * int(([$east xMin] - [$upper xMax]) / ($::site_width * $dbu))}]
  puts "CHANNEL $crossing nets cross the centre rows, $channel_tracks vertical tracks on Metal2 and Metal4"
}

# BAND LOADS
# Cells against the free rows of the north band, the channel and the south band
proc report_band_loads {block} {
  set core [$block getCoreArea]
  set upper [macro_box $block u_factor_bank_3]
  set lower [macro_box $block u_factor_bank_4]
  set east [macro_box $block u_const_bank_0]
  set north [macro_box $block u_factor_bank_0]
  set south [macro_box $block u_factor_bank_5]
  set centre_top [$upper yMax]
  set centre_bottom [$lower yMin]
  foreach {band x0 y0 x1 y1} [list \
    north [$core xMin] $centre_top [$core xMax] [$north yMin] \
    channel [$upper xMax] $centre_bottom [$east xMin] $centre_top \
    south [$core xMin] [$south yMin] [$core xMax] $centre_bottom] {
    set rows [row_area $block $x0 $y0 $x1 $y1]
    set cells [cell_area $block $x0 $y0 $x1 $y1]
    puts [format "BAND %-7s %5.1f%% of %.0f um2 of rows" $band [expr {100.0 * $cells / $rows}] $rows]
  }
}
