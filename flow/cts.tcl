set_thread_count 4

# DESIGN
# Both corners stay loaded, so setup is repaired at the slow one and hold at the fast one
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/3_place.odb
apply_wire_estimates
read_sdc $::env(SDC)
set_dont_use $dont_use(clock_tree)

set block [ord::get_db_block]

# PORT BUFFERS
# Register outputs still drive some output ports directly, and every port that switches needs a
# buffer of its own. The setting keeps later repairs from taking them out again.
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREES
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at most 8 sinks.
# The skew bound keeps the builder from spending skew on data paths.
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size 8 \
  -max_skew 0.30

# Small clock nets
# The builder may leave a net of ten sinks or fewer with no buffer, so each clock net that still
# runs from a port or a clock gate straight to register pins gets one.
proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A_CLK"}]
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match "*slgcp*" [[$inst getMaster] getName]]}]
}

set mended 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set from_port [expr {[lsearch -exact $clock_ports [$net getName]] >= 0}]
  set from_gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "*slgcp*" [[[$iterm getInst] getMaster] getName]]} {
      set from_gate 1
    }
  }
  if {!$from_port && !$from_gate} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[is_clock_sink $iterm]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "CLOCK NET [$net getName] drives $sinks sinks without a buffer"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name clock_mend_$mended -net_name clock_mend_net_$mended
    incr mended
  }
}
puts "CLOCK NETS mended: $mended"

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 3

# SRAM CLOCK LEAD
# The tree balances the macros with the registers, so a macro's 6.8 ns access leaves little of
# the cycle. Each macro gets a buffer of its own at its clock pin, fed from the tree net whose
# arrival lies the lead ahead of the registers that capture its read data. The lead costs only
# the macro's input setup, and the fast corner's 2.35 ns access keeps read-data hold far away.
set lead_buffer_delay 0.15
set lead_buffer [[ord::get_db] findMaster sg13g2_buf_8]

proc clock_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock buffers left without a load after a macro moves are taken out, up to the first shared net
proc remove_dead_clock_buffers {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Earliest clock arrival at the registers that capture a macro's read data
proc read_register_arrival {macro} {
  set capture {}
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend capture [clock_arrival [[$load getInst] findITerm CLK]]
      }
    }
  }
  if {[llength $capture] == 0} {
    error "no read-data register found for [$macro getName]"
  }
  return [tcl::mathfunc::min {*}$capture]
}

# Next tree net up from a net, with room for one more load within the fanout limit of 8
proc upstream_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getITerms]] - 1 < 8 || [net_driver $net] eq ""} {
      return $net
    }
  }
}

set sram_macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend sram_macros $inst
  }
}
# Each lead buffer hangs on its feed through a tap buffer beside the feed's driver, so that the
# long wire to the macro loads the tap and not the tree. Without the taps, five leads on one net
# near the root slowed a whole branch by 0.8 ns and the port registers spread past the budget.
proc place_beside_driver {inst net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "feed net [$net getName] has no driver"
  }
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set tap_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set led 0
foreach macro $sram_macros {
  set clock_pin [$macro findITerm A_CLK]
  set target [expr {[read_register_arrival $macro] - $sram_clock_lead - 2 * $lead_buffer_delay}]

  # Latest tree net on the macro's branch that still arrives by the target and can take one
  # more load within the fanout limit of 8
  set leaf_net [$clock_pin getNet]
  set feed ""
  set net $leaf_net
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set feed $net
      break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
      set feed $net
      break
    }
    if {[clock_arrival $driver] <= $target && $loads < 8} {
      set feed $net
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$feed eq ""} {
    error "no tree net arrives early enough for [$macro getName]"
  }

  lassign [$clock_pin getAvgXY] found x y
  if {!$found} {
    error "clock pin of [$macro getName] has no shape"
  }
  set name "sram_lead_$led"
  set buffer [odb::dbInst_create $block $lead_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set lead_net [odb::dbNet_create $block "${name}_net"]
  $lead_net setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $lead_net
  [$buffer findITerm X] connect $lead_net
  set tap [odb::dbInst_create $block $tap_buffer "sram_tap_$led"]
  place_beside_driver $tap $feed
  set tap_net [odb::dbNet_create $block "sram_tap_${led}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  [$tap findITerm A] connect $feed
  remove_dead_clock_buffers $block $leaf_net
  set lead_buffers([$macro getName]) $tap
  incr led
}
global_connect
detailed_placement

# The wire from the feed to a buffer at the macro can eat into the lead. Such a tap moves up the
# tree one net at a time, at most twice.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach macro $sram_macros {
    set lead [expr {[read_register_arrival $macro] - [clock_arrival [$macro findITerm A_CLK]]}]
    if {$lead >= $sram_clock_lead} {
      continue
    }
    set input [$lead_buffers([$macro getName]) findITerm A]
    set feed [$input getNet]
    set parent [upstream_net $feed]
    if {$parent eq ""} {
      continue
    }
    $input disconnect
    $input connect $parent
    place_beside_driver $lead_buffers([$macro getName]) $parent
    remove_dead_clock_buffers $block $feed
    incr moved
  }
  puts "SRAM LEAD round $round: $moved buffers moved up"
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement

foreach macro $sram_macros {
  set capture [read_register_arrival $macro]
  set arrival [clock_arrival [$macro findITerm A_CLK]]
  puts [format "SRAM LEAD %s clock %.3f ns, first read register %.3f ns, lead %.3f ns" [$macro getName] \
    $arrival $capture [expr {$capture - $arrival}]]
}

# TIMING AFTER THE TREE
proc report_corners {label} {
  foreach corner $::timing_corners {
    puts [format "SLACK %s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}
report_corners tree

# Macro reads against writes
# These two sets of paths tell whether the SRAM clock pins should be led early: setup out of
# the macros' read data, hold into their inputs.
set macros [get_cells -of_objects [get_pins -hierarchical */A_CLK]]
report_checks -corner slow -path_delay max -from $macros -group_path_count 3 -digits 3 -format full_clock_expanded
report_checks -corner fast -path_delay min -to $macros -group_path_count 3 -digits 3 -format full_clock_expanded

# REPAIR
# Hold into the SRAM inputs needs the margin at the fast corner
# Setup repair downsizes drivers of the clock gate enables past the slew limit, so the
# electrical repair runs again ahead of hold.
repair_timing -setup -setup_margin $setup_margin(clock_tree)
repair_design
repair_timing -hold -hold_margin $hold_margin

# Hold with the test inputs free
# The constraints hold scan_en and scan_mode low, which leaves the shift paths into the scan
# inputs and the reset ports' removal without hold repair. A second hold pass times them.
source [file join [file dirname [info script]] test_mode.tcl]
free_test_inputs
report_corners "test inputs free"
repair_timing -hold -hold_margin $hold_margin
report_corners "test inputs free, repaired"
hold_test_inputs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners repaired

# Scan enable tree
set scan_en_fanout 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || [string match "rebuffer*" [$inst getName]]} {
        set output [$inst findITerm [expr {[string match "*inv*" $master] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set scan_en_fanout [expr {max($scan_en_fanout, $loads)}]
}
puts "SCAN ENABLE largest fanout in its tree: $scan_en_fanout"
if {$scan_en_fanout > 8} {
  error "$scan_enable_port tree has a net of fanout $scan_en_fanout"
}

# REPORTS
set reports $::env(PNR_DIR)/4_cts
report_clock_skew -digits 3
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 3 > $reports.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_design_area

# SAVE
write_db $reports.odb
write_def $reports.def
