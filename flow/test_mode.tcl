# TEST MODE TERMS
# The functional constraints hold the test inputs low and leave the reset ports without a hold
# check. In shift mode the resets bypass their synchronizers and reach the clear pins as ports
# of their clocks, so each hold repair and count also runs with the test inputs free and with
# the reset ports' removal timed from the mean clock arrival, as the shift constraints time it.
proc free_test_inputs {} {
  unset_case_analysis [get_ports $::test_ports]
  foreach {port clock} $::reset_ports {
    unset_path_exceptions -hold -from [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
  }
}

proc hold_test_inputs {} {
  foreach {port clock} $::reset_ports {
    unset_input_delay -min -clock [get_clocks $clock] [get_ports $port]
    set_false_path -hold -from [get_ports $port]
  }
  set_case_analysis 0 [get_ports $::test_ports]
}
