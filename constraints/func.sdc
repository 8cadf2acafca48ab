# CLOCKS
# The core period is stated once, in the project's design.json, and read from there; the clock and
# the reset and crossing bounds below all take it
proc read_core_period {} {
  set candidates [list [file join [file dirname [file normalize [info script]]] .. design.json] \
    [file join [pwd] design.json]]
  foreach path $candidates {
    if {![file isfile $path]} {
      continue
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {"port": *"core_clk", *"period_ns": *([0-9]+(\.[0-9]+)?)} $text -> period]} {
      error "func.sdc: $path has no core_clk period_ns"
    }
    return $period
  }
  error "func.sdc: design.json not found beside the constraints or in [pwd]"
}
set core_period [read_core_period]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sets clock_tree_built and reads this file again once the tree is in
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The chip ties the test inputs low in use, so the reset bypass and the scan paths are not timed here
set_case_analysis 0 [get_ports scan_mode]
# The clock gates run on their enables and every flop loads its functional input
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric_edge [at_mean_arrival fabric_clk]
set core_edge [at_mean_arrival core_clk]

# STREAM INTERFACE (fabric_clk)
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$fabric_edge -max 4.5 $stream_inputs
set_input_delay {*}$fabric_edge -min 0.0 $stream_inputs
set_output_delay {*}$fabric_edge -max 5.0 $stream_outputs
set_output_delay {*}$fabric_edge -min 0.0 $stream_outputs

# STATUS INTERFACE (core_clk)
set status_outputs [get_ports status_*]
set_output_delay {*}$core_edge -max 3.5 $status_outputs
set_output_delay {*}$core_edge -min 0.0 $status_outputs

# SCAN PORTS
# Chain 15 holds the fabric_clk flops and chains 0 to 14 the core_clk flops. The ports carry
# nothing in use, but the chain ends stay timed with the budgets of the other ports of their clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3.5 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 3.5 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_edge -max 4.5 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously and are released through a reset_sync in each domain, and the
# core units' reset passes two more flops on core_clk. Here the ports reach only the clear pins of
# the synchronizers, and one core_clk period bounds that.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The ports belong to no clock, so removal against either clock has no meaning
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSING
# Fabric to core: the input FIFO pointers and the reset and ready handshakes pass through
# sync_cell, and a FIFO word is read only after its synchronized pointer. One core_clk period
# keeps each word ahead of its pointer and the pointer bits within one Gray step.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no edge pair gives a hold check
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric: the output FIFO and the handshakes alike. The bound is the core_clk period, not
# the fabric one, because the Gray pointer can step on every core_clk edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so no edge pair gives a hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
