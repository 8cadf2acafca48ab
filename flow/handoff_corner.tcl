set_thread_count 4

# DESIGN
# Only this corner's Liberty is loaded. With two corners in one session the fast view takes the
# slow corner's delays and hides hold misses at the chip level.
source $::env(TECH_SETUP)
set corner $::env(CORNER)
set libraries $liberty($corner)

# The views take sign-off's revision of the cell library, from VIEW_CELL_LIBRARY_DIR, in place
# of the kit's that the stages use. The SRAM views stay the kit's.
if {[info exists ::env(VIEW_CELL_LIBRARY_DIR)]} {
  set swapped 0
  set libraries [lmap liberty_file $libraries {
    if {[string match sg13g2_stdcell_*.lib [file tail $liberty_file]]} {
      set liberty_file [file join $::env(VIEW_CELL_LIBRARY_DIR) [file tail $liberty_file]]
      if {![file isfile $liberty_file]} {
        error "$liberty_file is missing"
      }
      incr swapped
    }
    set liberty_file
  }]
  if {$swapped != 1} {
    error "the $corner set-up lists $swapped cell libraries, wanted one"
  }
}
foreach liberty_file $libraries {
  set source [open $liberty_file]
  set revision [regexp -inline {\$Revision: *(\S+) *\$} [read $source 4000]]
  close $source
  puts "LIBRARY $liberty_file revision [expr {[llength $revision] ? [lindex $revision 1] : "not stated"}]"
  read_liberty $liberty_file
}
read_db $::env(PNR_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The view's constraints less the ports' driving cell and the derates. The model would count
# that cell into every arc from a port, the clock ports included, and the chip brings its own
# drivers. The derates would scale every arc, and the chip applies its own.
set dropped {set_driving_cell set_timing_derate}
proc commands {path dropped} {
  set source [open $path]
  set kept {}
  foreach line [split [read $source] \n] {
    if {[lindex [split [string trim $line]] 0] ni $dropped} {
      lappend kept $line
    }
  }
  close $source
  return $kept
}
set kept [commands $::env(SDC) $dropped]
foreach command $dropped {
  if {[string match *$command* [join $kept \n]]} {
    error "$::env(SDC) holds $command in a form that is not stripped"
  }
}

# A view-only copy of a mode's constraints may differ from sign-off's file by the case analysis
# of the ports in VIEW_UNHELD_PORTS alone. Any other change must go into both files.
if {[info exists ::env(MODE_SDC)] && [file normalize $::env(MODE_SDC)] ne [file normalize $::env(SDC)]} {
  set freed {}
  foreach port $::env(VIEW_UNHELD_PORTS) {
    lappend freed "set_case_analysis * \\\[get_ports $port\\\]"
  }
  proc statements {lines freed} {
    set found {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      set match 0
      foreach pattern $freed {
        if {[string match $pattern $line]} {
          set match 1
        }
      }
      if {!$match} {
        lappend found $line
      }
    }
    return $found
  }
  set mode_lines [commands $::env(MODE_SDC) $dropped]
  if {[statements $kept $freed] ne [statements $mode_lines $freed]} {
    error "$::env(SDC) differs from $::env(MODE_SDC) by more than the case analysis of $::env(VIEW_UNHELD_PORTS)"
  }
  if {[llength [statements $mode_lines {}]] - [llength [statements $kept {}]] != [llength $::env(VIEW_UNHELD_PORTS)]} {
    error "$::env(SDC) still holds one of $::env(VIEW_UNHELD_PORTS), or $::env(MODE_SDC) does not"
  }
  puts "CONSTRAINTS $::env(SDC) is $::env(MODE_SDC) without the case analysis of $::env(VIEW_UNHELD_PORTS)"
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
