# STATUS_STEP_DONE AS A LEVEL
# The data input of the status register becomes NOT abort AND (set OR (Q AND NOT clear)), built
# from spares as NOR(abort, NOR(set, NOR(NOT Q, clear))). Set is the register's present data
# net (the RESULT's done flag), clear is the data net of the status_busy register (busy of the
# next packet), and abort is a copy of the inverted fabric-state synchronizer output.

# Register behind an output port, through the port buffer and hold delays
proc port_register {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "net [$net getName] towards $port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[regexp {^sg13g2_sdfrbpq} $master] && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    }
    error "$port is driven by $master [$inst getName], not by a buffered register"
  }
  error "no register within eight buffers of $port"
}

# Nets equal to NOT net through the buffers and inverters below it, with their drivers
proc inverted_copies {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set flips [expr {$kind eq "inv" ? !$inverted : $inverted}]
        if {$flips} {
          lappend found [list $output $inst]
        }
        lappend queue [list $output $flips]
      }
    }
  }
  return $found
}

proc connect_new {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "[$inst getName]/$pin is still connected"
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STATUS PORTS
proc report_status_ports {label} {
  foreach port {status_step_done status_busy} {
    foreach {delay corner} {max slow min fast} {
      puts "METAL status port $port $label, $delay at $corner:"
      report_checks -to [get_ports $port] -path_delay $delay -corner $corner -format end
    }
  }
}
report_status_ports "before the change"
set after_change {report_status_ports "after the change"}

# NETS OF THE CHANGE
set status [port_register status_step_done]
set busy [port_register status_busy]
set q_net [[$status findITerm Q] getNet]
set set_net [[$status findITerm D] getNet]
set clear_net [[$busy findITerm D] getNet]

# The synchronizer output is found by its name, which serves this layout only; the equivalence
# proof against the changed RTL covers the choice
set link_up [find_net {u_link_sync.q}]
set aborts [inverted_copies $link_up]
if {[llength $aborts] == 0} {
  error "no inverted copy of [$link_up getName]"
}
foreach {label net} [list Q $q_net set $set_net clear $clear_net] {
  puts "METAL $label net [$net getName]"
}

# SPARES
# The first NOR takes the register's data pin, so it goes next to the register, and the others
# between the register and the nets that they join
lassign [centre $status] status_x status_y
lassign [centre $busy] busy_x busy_y
set final_nor [take_spare_spread sg13g2_nor2_1 $status_x $status_y]
set hold_nor [take_spare_spread sg13g2_nor2_1 [expr {($status_x + $busy_x) / 2}] [expr {($status_y + $busy_y) / 2}]]
set set_nor [take_spare_spread sg13g2_nor2_1 $status_x $status_y]
set q_inverter [take_spare_spread sg13g2_inv_1 $status_x $status_y]
foreach spare [list $final_nor $hold_nor $set_nor $q_inverter] {
  free_inputs $spare
}

# The inverted copy whose driver is nearest the final NOR
lassign [centre $final_nor] nor_x nor_y
set best ""
foreach copy $aborts {
  lassign $copy net driver
  lassign [centre $driver] x y
  set distance [expr {abs($x - $nor_x) + abs($y - $nor_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $net]
  }
}
set abort_net [lindex $best 1]
puts "METAL abort net [$abort_net getName], driven [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um from the final NOR"

# CONNECTIONS
set q_inverted [odb::dbNet_create $block status_step_done_level_qn]
set held [odb::dbNet_create $block status_step_done_level_held]
set not_next [odb::dbNet_create $block status_step_done_level_not_next]
set next [odb::dbNet_create $block status_step_done_level_next]

connect_new $q_inverter A $q_net
connect_new $q_inverter Y $q_inverted
connect_new $hold_nor A $q_inverted
connect_new $hold_nor B $clear_net
connect_new $hold_nor Y $held
connect_new $set_nor A $set_net
connect_new $set_nor B $held
connect_new $set_nor Y $not_next
connect_new $final_nor A $abort_net
connect_new $final_nor B $not_next
set data_pin [$status findITerm D]
$data_pin disconnect
connect_new $final_nor Y $next
$data_pin connect $next

foreach net [list $q_net $set_net $clear_net $abort_net] {
  dict set touched [$net getName] $net
}
dict set watched "[$status getName]/D" [get_property [get_pins "[$status getName]/D"] slack_max]

