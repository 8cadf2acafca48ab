# SPARE MODULES
# Placed fixed on their grid before the design, so that placement works around them and the
# utilization counts them. Each module's cells take the free sites nearest its grid point, on the
# rows outside the read-register strips.
source $::env(BLOCK_DIR)/spares.tcl
source [file join [file dirname [info script]] free_sites.tcl]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set fillers_by_row [$box yMin] {}
  dict lappend free_intervals [$box yMin] {*}[outside_fences [$box yMin] [$box xMin] [$box xMax]]
}

# MODULE CONTENTS
set tied_inputs 0
set module {}
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend module [list ${kind}_$index $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK" \
        && $kind ne "diode"} {
      incr tied_inputs $count
    }
  }
}
set tie_count [expr {($tied_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend module [list low_$index [$db findMaster $spare_tie_low]]
}
set module [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $module]
set widths [lmap cell $module {[lindex $cell 1] getWidth}]
puts "SPARES module of [llength $module] cells, $tied_inputs tied inputs on $tie_count tie cells"

# CLOCK DOMAINS
# Modules in the west column within reach of the fabric pins take the fabric clock
set fabric_low ""
set fabric_high ""
foreach port [get_ports $spare_fabric_ports] {
  foreach pin [[$block findBTerm [get_full_name $port]] getBPins] {
    foreach box [$pin getBoxes] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set fabric_low [expr {$fabric_low eq "" ? $y : min($fabric_low, $y)}]
      set fabric_high [expr {$fabric_high eq "" ? $y : max($fabric_high, $y)}]
    }
  }
}
if {$fabric_low eq ""} {
  error "no pin matches $spare_fabric_ports"
}
set fabric_low [expr {$fabric_low - round($spare_fabric_reach * $dbu)}]
set fabric_high [expr {$fabric_high + round($spare_fabric_reach * $dbu)}]
set fabric_right [expr {round($west_column_right * $dbu)}]
set clock_nets [dict create]
foreach port {core_clk fabric_clk} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "clock port $port has no net"
  }
  dict set clock_nets $port $net
}

# GRID
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set merge [expr {round($spare_merge * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set grid_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set column_step [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set row_step [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]

# PLACEMENT
set centres {}
set modules 0
set spare_count 0
set domains [dict create core_clk 0 fabric_clk 0]
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $column_step)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $row_step)}]
    set prefix [format "spare_c%02d_r%02d" $column $row_index]

    # A point on a macro or the keep-out looks further, up to half a pitch
    set places [plan_sites $widths $x $y $reach]
    set moved 0
    for {set wider [expr {2 * $reach}]} {$places eq "" && $wider <= $pitch / 2 + $reach} {incr wider $reach} {
      set places [plan_sites $widths $x $y $wider]
      set moved 1
    }
    if {$places eq ""} {
      puts [format "SPARES no room for %s (%.0f, %.0f)" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      continue
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
    if {$moved} {
      set near 0
      foreach centre $centres {
        lassign $centre ox oy
        if {abs($ox - $cx) + abs($oy - $cy) < $merge} {
          set near 1
        }
      }
      if {$near} {
        puts [format "SPARES %s left out, a module stands within %.0f um" $prefix $spare_merge]
        continue
      }
    }
    commit_plan
    lappend centres [list $cx $cy]
    incr modules

    foreach cell $module place $places {
      lassign $cell kind master
      lassign $place row_y left
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      put_on_site $inst $row_y $left
      $inst setPlacementStatus FIRM
      set cells($kind) $inst
      incr spare_count
    }

    # Ties, with the flops' reset held asserted so that they never switch
    set tie_nets {}
    for {set index 0} {$index < $tie_count} {incr index} {
      set net [odb::dbNet_create $block ${prefix}_tie_$index]
      [$cells(low_$index) findITerm L_LO] connect $net
      lappend tie_nets $net
    }
    set tied 0
    foreach cell [lsort -index 0 $module] {
      set kind [lindex $cell 0]
      if {[regexp {^(low|diode|high)} $kind]} {
        continue
      }
      foreach iterm [$cells($kind) getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
        incr tied
      }
    }

    # Clock
    set domain [expr {$cx < $fabric_right && $cy > $fabric_low && $cy < $fabric_high ? "fabric_clk" : "core_clk"}]
    foreach cell $module {
      set kind [lindex $cell 0]
      if {[regexp {^flop} $kind]} {
        [$cells($kind) findITerm CLK] connect [dict get $clock_nets $domain]
      }
    }
    dict incr domains $domain
    puts [format "SPARES %s at %.0f %.0f on %s%s" $prefix [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      $domain [expr {$moved ? ", moved off a macro or the keep-out" : ""}]]
  }
}
global_connect
puts "SPARES $spare_count cells in $modules modules, [dict get $domains core_clk] on core_clk and [dict get $domains fabric_clk] on fabric_clk"
