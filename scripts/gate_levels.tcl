# Clock gates of a layout and their level: 1 behind the clock port, 2 behind another gate.
# Usage: openroad -exit scripts/gate_levels.tcl with ODB and OUT set
read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gate_level {inst} {
  set net [[$inst findITerm CLK] getNet]
  set steps 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    if {[string match "*slgcp*" [[$source getMaster] getName]]} {
      return [expr {[gate_level $source] + 1}]
    }
    set input [$source findITerm A]
    if {$input eq "NULL" || [incr steps] > 64} {
      error "clock path of [$inst getName] passes [$source getName] ([[$source getMaster] getName])"
    }
    set net [$input getNet]
  }
  error "clock pin of [$inst getName] is unconnected"
}

set handle [open $::env(OUT) w]
puts $handle "gate level"
set count 0
foreach inst [$block getInsts] {
  if {[string match "*slgcp*" [[$inst getMaster] getName]]} {
    puts $handle "[$inst getName] [gate_level $inst]"
    incr count
  }
}
close $handle
puts "GATE LEVELS $count gates written to $::env(OUT)"
