# ANTENNA TRIAL
# Three buffer pairs made of spares, on nets with over 5 ns of setup slack whose spares lie two
# to four module rows apart. The function is unchanged. The change exists only to run the spare
# diode path of the metal-only stage on a scratch copy, and it is not released. The router mends
# such long nets with metal bridges by itself, so the trial routes with that cure turned off.
metal_buffer_pair net36413 rebuffer36413/X _152088_/B_N sg13g2_buf_8 sg13g2_buf_2
metal_buffer_pair net19994 rebuffer19994/Y rebuffer19995/A sg13g2_buf_8 sg13g2_buf_2
metal_buffer_pair net16400 rebuffer16400/X rebuffer16401/A sg13g2_buf_8 sg13g2_buf_2

# ROUTING WITHOUT THE ROUTER'S CURE
# The stage's detailed route, with the flags that make give the trial (ECO_ROUTE_FLAGS)
proc detailed_route_changes {reports} {
  global min_routing_layer max_routing_layer
  file delete $reports.drc.rpt
  set_thread_count 8
  detailed_route \
    -output_drc $reports.drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 \
    -droute_time_limit 1200 \
    -verbose 1 \
    {*}$::env(ECO_ROUTE_FLAGS)
  set_thread_count 4
}

# DIODES
# The first call saves the routed layout and its antenna report before any diode joins it
set no_diode_written 0
proc trial_diode {net pin} {
  global no_diode_written reports
  if {!$no_diode_written} {
    write_def $::env(PNR_DIR)/no_diode.def
    file copy -force $reports.antenna.rpt $::env(PNR_DIR)/no_diode.antenna.rpt
    set no_diode_written 1
  }
  return [spare_diode $net $pin]
}
set antenna_diode trial_diode

# FINAL ANTENNA VALUES
set after_change {
  foreach name {net36413_metal_0 net19994_metal_0 net16400_metal_0} {
    check_antennas -verbose -net $name
  }
}
