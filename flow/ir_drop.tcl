set_thread_count 4

# DESIGN
# The routed database in the router, or the final DEF in OpenROAD
source $::env(TECH_SETUP)
set corner $::env(IR_CORNER)
define_corners $corner
foreach liberty_file $liberty($corner) {
  read_liberty -corner $corner $liberty_file
}
set design $::env(IR_DESIGN)
if {[file extension $design] eq ".def"} {
  foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# PARASITICS
# No apply_wire_estimates here: sign-off takes the grid's resistances from the LEF
set out_dir $::env(IR_DIR)
file mkdir $out_dir
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out_dir/ir.spef
read_spef $out_dir/ir.spef

# ACTIVITY
# Without a file every pin takes the timer's default activity. The workload's activity file
# fills an array in namespace so and hands it to the timer's own setters. The router lacks
# those, so they are defined on set_power_activity, which counts transitions per nanosecond.
set activity_file [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : ""}]
if {$activity_file ne ""} {
  namespace eval ::so {}
  if {[info commands sta::set_power_pin_activity] eq ""} {
    proc sta::set_power_pin_activity {pin density duty} {
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
  }
  source $activity_file
}
report_power -corner $corner

# DROP
# Without source files each rail is fed over its block pins, the TopMetal1 straps
set source_dir [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : ""}]
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0 -corner $corner

foreach net {VDD VSS} {
  set options {}
  if {$source_dir ne ""} {
    lappend options -vsrc $source_dir/$net.vsrc
  }
  utl::teeStringBegin
  analyze_power_grid -net $net -corner $corner -voltage_file $out_dir/$net.voltage.csv \
    -enable_em -em_outfile $out_dir/$net.current.csv {*}$options
  set report [utl::teeStringEnd]
  if {![regexp -line {^Total power\s*:\s*(\S+) W} $report -> power]
      || ![regexp -line {^Worstcase IR drop:\s*(\S+) V} $report -> drop]
      || ![regexp -line {^Maximum current\s*:\s*(\S+) A} $report -> segment]} {
    error "no IR report for $net"
  }

  # Worst pin of a cell that draws current, fill cells left out
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  set pins {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    lappend pins [list [expr {$net eq "VDD" ? $supply - $volts : $volts}] $inst $x $y]
  }
  close $file
  set worst ""
  foreach entry [lsort -real -decreasing -index 0 $pins] {
    set inst [$block findInst [lindex $entry 1]]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ni $fill_cells} {
      set worst $entry
      break
    }
  }
  if {$worst eq ""} {
    error "no instance voltages for $net"
  }
  lassign $worst pin_drop inst x y
  puts [format "IR DROP %s %.3f mV %.4f %% at %s (%.2f, %.2f) pin %.3f mV power %.2f mW segment %.3f mA" \
    $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $inst $x $y [expr {$pin_drop * 1e3}] \
    [expr {$power * 1e3}] [expr {$segment * 1e3}]]
}
