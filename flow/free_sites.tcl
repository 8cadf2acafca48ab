# FREE SITES
# An ECO cell takes sites that fillers hold, so no placed cell moves. The free intervals are runs
# of abutting fillers in each row, less the read-register strips, which are fences.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_origin [[$block getCoreArea] xMin]

set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fillers_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}

proc outside_fences {y x0 x1} {
  global fences row_height
  set pieces [list [list $x0 $x1]]
  foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1
    if {$y + $row_height <= $fy0 || $y >= $fy1} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$px1 <= $fx0 || $px0 >= $fx1} {
        lappend next $piece
        continue
      }
      if {$px0 < $fx0} {
        lappend next [list $px0 $fx0]
      }
      if {$px1 > $fx1} {
        lappend next [list $fx1 $px1]
      }
    }
    set pieces $next
  }
  return $pieces
}

set free_intervals [dict create]
dict for {y fillers} $fillers_by_row {
  set intervals {}
  set start ""
  foreach filler [lsort -integer -index 0 $fillers] {
    lassign $filler x0 x1
    if {$start ne "" && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start ne ""} {
      lappend intervals {*}[outside_fences $y $start $end]
    }
    set start $x0
    set end $x1
  }
  if {$start ne ""} {
    lappend intervals {*}[outside_fences $y $start $end]
  }
  dict set free_intervals $y $intervals
}

# The site nearest to the point, within reach, for a cell of the width, on the intervals given.
# Returns the row, the left edge and the intervals that are left, or nothing.
proc nearest_site {intervals x y width reach} {
  global row_height site_width site_origin
  set best ""
  dict for {row_y row_intervals} $intervals {
    if {abs($row_y + $row_height / 2 - $y) > $reach} {
      continue
    }
    set index 0
    foreach interval $row_intervals {
      lassign $interval x0 x1
      set x0 [expr {max($x0, $x - $reach)}]
      set x1 [expr {min($x1, $x + $reach)}]
      set first [expr {$site_origin + (($x0 - $site_origin + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$site_origin + (($x1 - $width - $site_origin) / $site_width) * $site_width}]
      if {$last >= $first} {
        set left [expr {$site_origin + (($x - $width / 2 - $site_origin) / $site_width) * $site_width}]
        set left [expr {max($first, min($last, $left))}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_y $index $left]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance row_y index left
  set row_intervals [dict get $intervals $row_y]
  lassign [lindex $row_intervals $index] x0 x1
  set pieces {}
  if {$left > $x0} {
    lappend pieces [list $x0 $left]
  }
  if {$x1 > $left + $width} {
    lappend pieces [list [expr {$left + $width}] $x1]
  }
  dict set intervals $row_y [lreplace $row_intervals $index $index {*}$pieces]
  return [list $row_y $left $intervals]
}

# Sites for a group of cells around one point, all or none: a list of {row left} in the order of
# the widths, or nothing
proc plan_sites {widths x y reach} {
  set intervals $::free_intervals
  set places {}
  foreach width $widths {
    set found [nearest_site $intervals $x $y $width $reach]
    if {$found eq ""} {
      return ""
    }
    lassign $found row_y left intervals
    lappend places [list $row_y $left]
  }
  set ::planned_intervals $intervals
  return $places
}

proc commit_plan {} {
  set ::free_intervals $::planned_intervals
}

# Puts the cell on its planned site, with the fillers under it removed
proc put_on_site {inst row_y left} {
  global fillers_by_row row_orient removed_fillers
  set right [expr {$left + [[$inst getMaster] getWidth]}]
  set kept {}
  foreach filler [dict get $fillers_by_row $row_y] {
    lassign $filler x0 x1 filler_inst
    if {$x1 > $left && $x0 < $right} {
      lappend removed_fillers [$filler_inst getName]
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set fillers_by_row $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}
set removed_fillers {}
