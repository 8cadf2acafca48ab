# MACRO ROWS
# Six rows of two 512x64 macros, flush with the core's east edge, from north to south: the constant
# banks facing the north band, two rows of factor banks back to back around the north band and
# the middle region, two more around the middle region and the south band, and the schedule and
# index banks at the south edge, west of the keep-out. R0 has the pins on the south edge and MX
# on the north edge.
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]
set wide [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow [$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set wide_width [expr {[$wide getWidth] / double($dbu)}]
set wide_height [expr {[$wide getHeight] / double($dbu)}]
set narrow_width [expr {[$narrow getWidth] / double($dbu)}]
set narrow_height [expr {[$narrow getHeight] / double($dbu)}]
set macro_gap 20.16
set pair_gap [expr {3 * $row_height}]

proc snap {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match "*${name}*" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $name"
}

proc place_row {block names orient xs y} {
  foreach name $names x $xs {
    set inst [find_macro $block $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

set east_x [snap [expr {$core_right - $wide_width}] $site_width 0]
set west_x [snap [expr {$east_x - $macro_gap - $wide_width}] $site_width 0]
set east_pair [list $west_x $east_x]
set keepout_left [expr {$die_width - $keepout}]
set south_east_x [snap [expr {$keepout_left - $macro_halo - $wide_width}] $site_width 0]
set south_pair [list [snap [expr {$south_east_x - $macro_gap - $wide_width}] $site_width 0] $south_east_x]
set west_column_right [expr {$west_x - $macro_halo}]

# VERTICAL BUDGET
# The middle region holds the lanes, the crossbar, pivot_unit and factor_seq, and its height comes
# from their placed area. The north and south bands share what is left.
set stack_height [expr {6 * $wide_height + 2 * $pair_gap + 6 * $macro_halo}]
set free_height [expr {$core_top - $core_bottom - $stack_height}]
set south_height [expr {($free_height - $middle_height) / 2.0}]
set south_y $core_bottom
set lower_y [snap [expr {$south_y + $wide_height + 2 * $macro_halo + $south_height}] $row_height $core_bottom]
set lower_inner_y [expr {$lower_y + $wide_height + $pair_gap}]
set middle_bottom [expr {$lower_inner_y + $wide_height + $macro_halo}]
set upper_inner_y [snap [expr {$middle_bottom + $middle_height + $macro_halo}] $row_height $core_bottom]
set upper_y [expr {$upper_inner_y + $wide_height + $pair_gap}]
set north_y [snap [expr {$core_top - $wide_height}] $row_height $core_bottom]

place_row $block {u_const_bank_0 u_const_bank_1} R0 $east_pair $north_y
place_row $block {u_factor_bank_0 u_factor_bank_1} MX $east_pair $upper_y
place_row $block {u_factor_bank_2 u_factor_bank_3} R0 $east_pair $upper_inner_y
place_row $block {u_factor_bank_4 u_factor_bank_5} MX $east_pair $lower_inner_y
place_row $block {u_factor_bank_6 u_factor_bank_7} R0 $east_pair $lower_y
place_row $block {u_sched_bank u_index_bank} MX $south_pair $south_y

# The narrow pair stands back to back at the west column's east side beside the upper factor rows:
# the right-hand side's pins face the north band and assembly, the solution's face solve_seq and
# the stream units.
set narrow_x [snap [expr {$west_x - $macro_gap - $narrow_width}] $site_width 0]
set narrow_stack [expr {2 * $narrow_height + $pair_gap}]
set sol_y [snap [expr {$upper_inner_y + ($upper_y + $wide_height - $upper_inner_y - $narrow_stack) / 2.0}] \
  $row_height $core_bottom]
set rhs_y [expr {$sol_y + $narrow_height + $pair_gap}]
place_row $block {u_sol_bank} R0 [list $narrow_x] $sol_y
place_row $block {u_rhs_bank} MX [list $narrow_x] $rhs_y

set middle_top [expr {$upper_inner_y - $macro_halo}]
puts [format "FLOORPLAN west column %.1f um wide, middle region %.1f to %.1f um (%.1f um), south band %.1f um, north band %.1f um" \
  [expr {$west_column_right - $core_left}] $middle_bottom $middle_top [expr {$middle_top - $middle_bottom}] \
  [expr {$lower_y - $macro_halo - ($south_y + $wide_height + $macro_halo)}] \
  [expr {$north_y - $macro_halo - ($upper_y + $wide_height + $macro_halo)}]]

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($dbu) - $macro_halo)}] \
    [expr {max($core_bottom, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo)}] \
    [expr {min($core_top, [$box yMax] / double($dbu) + $macro_halo)}]]
}

# KEEP-OUT
# The ring oscillators own everything below TopMetal1 in the southeast corner, so rows there are
# cut (no rails) and every lower layer and via is blocked for the router
set keepout_box [list $keepout_left 0.0 $die_width $keepout]
create_blockage -region [list $keepout_left $core_bottom $core_right $keepout]
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $keepout_box {expr {round($value * $dbu)}}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keepout * $dbu && [$box xMax] > $keepout_left * $dbu} {
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {int(($keepout_left * $dbu - [$box xMin]) / [$site getWidth])}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

# PINS
# Every signal port on the west edge, one group per interface from south to north, centred on
# the middle region. Pins sit on every fourth Metal3 track.
set groups {}
foreach pattern $pin_groups {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  lappend groups $names
}
set placed_ports [concat {*}$groups]
if {[llength $placed_ports] != [llength [get_ports *]] || [llength [lsort -unique $placed_ports]] != [llength $placed_ports]} {
  error "pin groups hold [llength $placed_ports] ports, the design has [llength [get_ports *]]"
}
set track 0.42
set field_height [expr {([llength $placed_ports] - [llength $groups]) * $pin_pitch + ([llength $groups] - 1) * $pin_group_gap}]
set pin_y [snap [expr {($middle_bottom + $middle_top - $field_height) / 2.0}] $track 0]
lassign $pin_size pin_length pin_width
foreach names $groups {
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$pin_length / 2.0}] $pin_y] \
      -pin_size [list $pin_length $pin_width]
    set pin_y [expr {$pin_y + $pin_pitch}]
  }
  set pin_y [expr {$pin_y - $pin_pitch + $pin_group_gap}]
}
puts [format "FLOORPLAN %d pins on the west edge up to y = %.2f um" [llength $placed_ports] [expr {$pin_y - $pin_group_gap}]]
