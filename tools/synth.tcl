# Inputs from the environment that tools.mk sets
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count 8

# LIBRARIES
# The standard cells come first, since the first library sets the units; the SRAMs last
read_liberty {*}$::env(LIBERTY_SLOW)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef {*}$::env(MACRO_LEFS)

# Cell lists and wire values of the set-up
source $::env(TECH_SETUP)
apply_wire_estimates
set_dont_use -quiet $dont_use(synthesis)

# DESIGN RULES
# Registers keep their RTL names and polarity and equal ones stay apart, so the sign-off
# register checks and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fabric_rst_n}

# Flatten into one level with dotted instance names (u_factor_bank_0.u_macro)
set_flatten_separator .

read_rtl -top $top {*}$::env(SYNTH_FILES)
# The constraints read the core period from the project's design.json in the working folder
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYNTH_SDC)

# The clock gates are instantiated, and one that is always enabled would otherwise go
set gates [get_cells -hierarchical * -filter "ref_name == $clock_gate_cell"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "SYNTH kept clock gates: [llength $gates]"

# SYNTHESIS
# Synthesis builds each path just fast enough for its own layout estimate and keeps no margin.
# A derate of the placement margin over the core period hands placement that margin.
set period [get_property [get_clocks core_clk] period]
set_layout_estimate -figures [list derate [expr {$setup_margin(placement) / $period}]]
# Stages for the equivalence check, which can take them as hints
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_checks -path_delay min_max -to [all_outputs] -digits 3 > $out/ports.rpt
report_wns -digits 3 > $out/wns.rpt
report_tns -digits 3 > $out/tns.rpt
report_cell_usage -flat > $out/cells.rpt
report_memories > $out/memories.rpt

# OUTPUTS
write_netlist $out/$top.v
file copy -force $::env(SYNTH_SDC) $out/$top.sdc
