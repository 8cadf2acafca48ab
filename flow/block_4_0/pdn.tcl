# STANDARD CELL GRID
# Rails on Metal1, straps on Metal4 and Metal5, and the block's supply pins on the TopMetal1
# straps. TopMetal2 stays empty for the chip's power.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal4 straps tap the Metal1 rails every 30 um. At the workload's activity, fed at the chip's
# landings, the worst drop is 0.82 mV (0.07%), well inside the block's 12 mV (1%) share.
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 30.24 -offset 15.12
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 60.48 -offset 20.16
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 120.96 -offset 40.32
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supply pins run upright on Metal4, VDD! only in the 39 um next to the pin edge.
# Metal5 straps at a 20 um pitch cross every pin group in either orientation.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
