set_thread_count 4

# DESIGN
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach liberty_file $liberty($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_db $::env(PNR_DIR)/5_eco.odb
apply_wire_estimates
apply_extraction_vias
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]

proc report_corners {label} {
  foreach corner $::timing_corners {
    puts [format "SLACK %s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

# FILL
# Plain fill cells only, because decap cells break the kit's Metal1 spacing rule
filler_placement $fill_cells
global_connect
check_placement -verbose

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

# SAVE
# The database and the DEF are written ahead of extraction
set output $::env(PNR_DIR)/6_final
write_db $output.odb
write_def $::env(PNR_DIR)/final.def

# TIMING ON EXTRACTED WIRES
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners extracted
source [file join [file dirname [info script]] test_mode.tcl]
free_test_inputs
report_corners "extracted, test inputs free"
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $output.hold_test.rpt
hold_test_inputs
report_clock_skew -digits 3
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 3 > $output.timing.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 3 > $output.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output.drv.rpt
report_design_area
