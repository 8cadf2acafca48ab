# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sets clock_tree_built and reads this file again once the tree is in
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan mode: the resets bypass their synchronizers and the SRAMs stay disabled
set_case_analysis 1 [get_ports scan_mode]
# The shift views leave scan_en free, so that they carry its setup and hold arcs for the chip's
# test clocking. Sign-off's shift mode holds it at 1, and every other line stays as in its file.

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

# FABRIC PORTS (fabric_clk)
# The stream ports, the fabric reset and chain 15, which holds the fabric_clk flops
set fabric_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready fabric_rst_n scan_in[15]}]
set fabric_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid scan_out[15]}]
set_input_delay {*}$fabric_edge -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# CORE PORTS (core_clk)
# The status outputs, the core reset and chains 0 to 14, which hold the core_clk flops
set core_inputs [list core_rst_n]
set core_outputs [list status_*]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 10.0 [get_ports $core_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core_edge -max 10.0 [get_ports $core_outputs]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_outputs]

# TEST CONTROLS (both clocks)
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max 10.0 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_input_delay {*}$fabric_edge -max 10.0 -add_delay $test_inputs
set_input_delay {*}$fabric_edge -min 0.0 -add_delay $test_inputs

# CLOCK CROSSING
# Fabric to core: the functional crossings of the FIFOs and handshakes stay in the netlist and
# are still timed at the data pins, although each flop loads its scan input in this mode. One
# core_clk period of this mode bounds them, as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks stay asynchronous in this mode and no chain crosses between them, so no edge pair
# gives a hold check
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Core to fabric: the same crossings in the other direction
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks stay asynchronous in this mode and no chain crosses between them, so no edge pair
# gives a hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
