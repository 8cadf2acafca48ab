set block [ord::get_db_block]

# CLOCK DOMAINS
# Follow each flop's clock net back through clock gates and buffers to its port
proc clock_port {net} {
  global clock_port_cache
  set start [$net getName]
  if {[dict exists $clock_port_cache $start]} {
    return [dict get $clock_port_cache $start]
  }
  set port ""
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      break
    }
    set net [$clock_pin getNet]
  }
  dict set clock_port_cache $start $port
  return $port
}

# SPARE FLOPS
# A spare keeps its scan data and enable on a tie cell and its output open, which is how the
# checks know it, so it stays off the chains
proc is_spare_flop {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
    return 0
  }
  foreach pin {SCD SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set clock_port_cache {}
set domains {}
set flop_domain {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_spare_flop $inst]} {
    incr spare_flops
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
  dict set flop_domain [$inst getName] $port
}

# SYNCHRONIZER FIRST STAGES
# A flop whose data comes straight from a flop of the other clock, and the first stage of each
# reset synchronizer, whose data is a constant. Neither may end a chain.
set first_stages {}
dict for {port flops} $domains {
  foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    set name [$inst getName]
    if {[regexp {stages(_reg)?\\?\[0\\?\]} $name]} {
      dict set first_stages $name 1
      continue
    }
    if {$data eq "NULL"} {
      continue
    }
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        if {[dict exists $flop_domain $driver] && [dict get $flop_domain $driver] ne $port} {
          dict set first_stages $name 1
        }
      }
    }
  }
}

# ORDER BY LOCATION
# The block's settings give each domain its number of chains, numbered in the settings' order
# and balanced within the domain. Each chain takes a vertical strip of its domain's flops, climbs
# the west half of the strip in 40 um bands of alternating direction and comes back down the
# east half, so both ends sit near the scan ports on the south edge.
proc serpentine {flops ascending} {
  set band_height [expr {40.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    if {!$ascending} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
set chain_index 0
dict for {port strips} $scan_chains {
  if {![dict exists $domains $port]} {
    error "no scan flop is clocked from $port"
  }
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst [dict get $domains $port] {
    list [lindex [$inst getLocation] 0] $inst
  }]] {lindex $entry 1}]
  set count [llength $by_x]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $members $half end] 0]]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $order $last] getName]]} {
        break
      }
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    dict set chains $chain_index [list $port $order]
    incr chain_index
  }
}

# STITCH
# Scan data comes from the previous flop's Q net. The scan output port leaves the constant
# that the netlist gave it and joins the Q net of the chain's last flop.
set report [open $::env(PNR_DIR)/chains.txt w]
puts $report "chain\tposition\tdomain\tinstance"
dict for {chain entry} $chains {
  lassign $entry port order
  set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${chain}_$position"]
      $output connect $previous
    }
    puts $report "$chain\t$position\t$port\t[$inst getName]"
    incr position
  }
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Synthesis can name a shared constant net after the port it drove. A flat netlist reads a net
  # of that name as the port itself, so the net keeps its loads under a name of its own.
  if {$constant ne "NULL" && [$constant getName] eq [$scan_out getName]} {
    if {![$constant rename "scan_out_constant_$chain"]} {
      error "cannot rename net [$constant getName]"
    }
    puts "SCAN chain $chain: constant net renamed with [llength [$constant getITerms]] loads left on it"
  }
  puts "SCAN chain $chain on $port: [llength $order] flops"
}
close $report
puts "SCAN $spare_flops spare flops left off the chains"
