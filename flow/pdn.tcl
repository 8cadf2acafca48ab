set_thread_count 4
source $::env(TECH_SETUP)
source $::env(BLOCK_DIR)/settings.tcl
read_db $::env(PNR_DIR)/1_floorplan.odb

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to the block's VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRIDS
source $::env(BLOCK_DIR)/pdn.tcl
pdngen

# SAVE
set output $::env(PNR_DIR)/2_pdn
write_db $output.odb
write_def $output.def
