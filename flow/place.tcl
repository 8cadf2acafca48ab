set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
source $::env(BLOCK_DIR)/bands.tcl
define_corners {*}$setup_corners
foreach corner $setup_corners {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/2_pdn.odb
apply_wire_estimates
read_sdc $::env(SDC)
set_dont_use $dont_use(placement)

# The clock tree stage clocks the macros ahead of their read-data registers, so placement times
# their clock pins with that lead already
set_clock_latency -$sram_clock_lead [get_pins -hierarchical */A_CLK]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIRST PLACEMENT
set north_blockage [north_band_blockage $block $north_band_density]
global_placement -density $placement_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# CHANNEL CROSSINGS
report_channel_crossings $block

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $placement_density
odb::dbBlockage_destroy $north_blockage

# RESET DISTRIBUTION
# Design repair strings the loads of a reset synchronizer into chains of buffers, forty deep and
# 6 ns long across the 2:3 die. Each reset net behind a synchronizer's bypass mux gets a tree by
# location instead: the loads in groups of at most eight, each group under a buffer at its
# centre, and the buffers grouped again up to the mux.
proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# Buffers that synthesis put on a reset net come out first, so that the tree takes every load
proc flatten_buffers {block net} {
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $buffers [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

proc build_location_tree {block net master limit prefix} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[location_of $iterm] $iterm]
    }
  }
  set level 0
  set buffers 0
  while {[llength $items] > $limit} {
    set next {}
    set index 0
    foreach group [split_groups $items $limit] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  return [list $level $buffers]
}

set tree_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set synchronizers {}
foreach inst [$block getInsts] {
  if {[string match {u_*_reset_sync.stages\\\[1\\\]*} [$inst getName]]} {
    lappend synchronizers $inst
  }
}
foreach inst $synchronizers {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "sg13g2_mux2_*" [[$gate getMaster] getName]]} {
      continue
    }
    set root [[$gate findITerm X] getNet]
    set removed [flatten_buffers $block $root]
    set loads [llength [$root getITerms]]
    set prefix "reset_tree_[regsub {^u_(\w+)_reset_sync.*} [$inst getName] {\1}]"
    lassign [build_location_tree $block $root $tree_buffer 8 $prefix] levels buffers
    puts "RESET TREE [$root getName] from [$inst getName]: [expr {$loads - 1}] loads, $removed buffers of synthesis out, $buffers buffers in $levels levels"
  }
}

# REPAIR
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]
# Long wires get repeaters here, ahead of timing repair, which then sizes them. The weakest
# buffer, which design repair takes for them, drove 800 um at 0.8 ns of slew, so it is kept out.
estimate_parasitics -placement
set_dont_use sg13g2_buf_1
repair_design -max_wire_length $max_wire_length
unset_dont_use sg13g2_buf_1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(placement)
repair_design

# RESET TREES
# Timing repair leaves recovery checks alone, and the trees that design repair builds under the reset
# synchronizers run through chains of the smallest buffers, which with ideal clocks reached the
# far flops 0.2 ns short of the placement margin. Every buffer of those trees gets four times the drive.
proc reset_tree_buffers {block} {
  set buffers {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match {u_*_reset_sync.stages\\\[1\\\]*} [$inst getName]]} {
      lappend nets [[$inst findITerm Q] getNet]
    }
  }
  if {[llength $nets] == 0} {
    error "no reset synchronizer found"
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]] || ![regexp {^sg13g2_(buf|mux2)_} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[string match "sg13g2_buf_*" $master]} {
        lappend buffers $inst
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $buffers
}

set resized 0
set reset_buffers [reset_tree_buffers $block]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst $reset_buffers {
  if {[regexp {^sg13g2_buf_(1|2)$} [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_buffer
    incr resized
  }
}
puts "RESET TREES [llength $reset_buffers] buffers, $resized sized up to sg13g2_buf_4"
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# UTILIZATION
# Cells without fill and taps, plus macros, over the rows' outline less the keep-out
proc cell_area {block x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc row_area {block x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height / $dbu / $dbu}]
    }
  }
  return $area
}

set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_width [expr {$keepout * $dbu}]
set keepout_area [expr {max(0.0, [$core xMax] - ([$die xMax] - $keepout_width)) \
  * max(0.0, [$core yMax] - ([$die yMax] - $keepout_width)) / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set cells [cell_area $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set usable [expr {double([$core getDX]) * [$core getDY] / $dbu / $dbu - $keepout_area}]
puts [format "UTILIZATION %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
  [expr {100.0 * ($cells + $macro_area) / $usable}] $cells $macro_area $usable]

report_band_loads $block

# SPARE CLOCKS
# The floorplan hangs the spare flops on their domain's clock port, which gave the tree an
# ungated branch to every spare module, toggling at idle (release 4.0's first layout read
# 12.57 mW against the 12 mW bar). Once the logic is placed, each module's flops go behind the clock
# gate of the nearest register of the module's own clock, and the tree builds them as leaves of
# that net. The domains stay the floorplan's, so that the fabric clock keeps its modules across
# the west column beside the stream pins; those east of the stream units' registers hang on a
# fabric gate up to about 650 um away. A metal-only change that needs a free-running clock moves
# the pin. This comes after the last placement: on a gated net of a few dozen registers, a fixed
# spare flop hundreds of microns away pulled those registers toward it in timing-driven placement,
# and placement's slack fell from +0.869 to +0.465 ns.
proc clock_gate_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "*slgcp*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gated_sinks [dict create]
set spare_modules [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "flop [$inst getName] has no clock"
  }
  if {[is_spare_flop $inst]} {
    if {![regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> module]} {
      error "spare flop [$inst getName] belongs to no spare module"
    }
    dict lappend spare_modules $module $inst
  } elseif {[clock_gate_output $net]} {
    lassign [$inst getLocation] x y
    dict lappend gated_sinks [clock_port $net] [list $x $y $net]
  }
}
if {[dict size $spare_modules] == 0} {
  error "no spare flop found"
}
set hung 0
set farthest 0.0
set gated_nets [dict create]
set spare_domains [dict create]
dict for {module flops} $spare_modules {
  set port [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  if {![dict exists $gated_sinks $port]} {
    error "spare module $module is on '$port', which has no register behind a clock gate"
  }
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best ""
  set best_distance ""
  foreach sink [dict get $gated_sinks $port] {
    lassign $sink x y net
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  dict incr spare_domains $port
  if {$best_distance > 300.0 * $dbu} {
    puts [format "SPARE CLOCKS %s on %s: nearest gated register %.1f um away" $module $port \
      [expr {$best_distance / double($dbu)}]]
  }
  foreach inst $flops {
    set clock_pin [$inst findITerm CLK]
    if {[clock_port [$clock_pin getNet]] ne $port} {
      error "spare module $module has flops on two clocks"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr hung
  }
  dict set gated_nets [$best getName] 1
  set farthest [expr {max($farthest, $best_distance / double($dbu))}]
}
puts [format "SPARE CLOCKS %d flops of %d modules behind %d clock gates, farthest register %.1f um away; modules %s" \
  $hung [dict size $spare_modules] [dict size $gated_nets] $farthest \
  [join [lmap {port count} $spare_domains {list $port $count}] ", "]]

# TIMING
set reports $::env(PNR_DIR)/3_place
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap input fanout} \
  -digits 3 > $reports.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_design_area

# SAVE
write_db $reports.odb
write_def $reports.def
