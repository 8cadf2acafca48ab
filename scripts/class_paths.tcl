# Worst path of each class, clock expanded, at one corner on sign-off's parasitics.
# Usage: openroad -exit scripts/class_paths.tcl with TECH_SETUP, ODB, SPEF, CORNER (slow or fast),
# SDC, CHECK (max or min), PAIRS (class, startpoint and endpoint a line, tab separated) and OUT set
source $::env(TECH_SETUP)
foreach liberty_file $liberty($::env(CORNER)) {
  read_liberty $liberty_file
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    error "no pin or port named $name"
  }
  return $ports
}

set handle [open $::env(PAIRS)]
set pairs [split [string trim [read $handle]] "\n"]
close $handle
close [open $::env(OUT) w]
foreach pair $pairs {
  lassign [split $pair "\t"] class startpoint endpoint
  set handle [open $::env(OUT) a]
  puts $handle "CLASS $class"
  close $handle
  report_checks -path_delay $::env(CHECK) -from [pin_or_port $startpoint] -to [pin_or_port $endpoint] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::env(OUT)
}
