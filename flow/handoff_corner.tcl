set_thread_count 4

# DESIGN
# Only this corner's Liberty is loaded. With two corners in one session the fast view takes the
# slow corner's delays and hides hold misses at the chip level.
source $::env(TECH_SETUP)
set corner $::env(CORNER)
foreach liberty_file $liberty($corner) {
  read_liberty $liberty_file
}
read_db $::env(PNR_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's constraints less the ports' driving cell and the derates. The model would count
# that cell into every arc from a port, the clock ports included, and the chip brings its own
# drivers. The derates would scale every arc, and the chip applies its own.
set dropped {set_driving_cell set_timing_derate}
set source [open $::env(SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {[lindex [split [string trim $line]] 0] ni $dropped} {
    lappend kept $line
  }
}
close $source
foreach command $dropped {
  if {[string match *$command* [join $kept \n]]} {
    error "$::env(SDC) holds $command in a form that is not stripped"
  }
}
set view [file rootname [file tail $::env(VIEW_LIB)]]
set work [file dirname $::env(VIEW_LIB)]/work
file mkdir $work
set model_sdc $work/$view.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink

set ::clock_tree_built 1
read_sdc $model_sdc
puts [format "SLACK %s setup %.3f hold %.3f" $view [worst_slack -max] [worst_slack -min]]

# VIEWS
# The library takes the view's name, so that the chip can load every mode and corner at once
set top [[ord::get_db_block] getName]
write_sdc $::env(VIEW_SDC)
write_timing_model -library_name $view -cell_name $top $::env(VIEW_LIB)
