# OUTLINE
# The chip's slot is 2,420 x 3,630 um. A 2:3 die on the site and row grid comes in steps of
# 10.08 x 15.12 um, and this one gives about 62% utilization with the spare modules in:
#   (W - 2 x) (1.5 W - 2 y) = (cells + scan growth + spares + macros) / 0.62 + keep-out inside the core
set die_width 2368.80
set die_height 3553.20
set slot_width 2420.0
set slot_height 3630.0
set core_inset_sites 21  ;# east and west
set core_inset_rows 3    ;# north and south
set repair_growth 0.03
set macro_halo 10.08

# KEEP-OUT
# Square at the southeast corner, kept for the chip's ring oscillators
set keepout 300.0
set keepout_corner southeast

# PINS
# Every signal port on the west edge, on Metal3, by interface from south to north
set pin_edge west
set pin_layer Metal3
set pin_pitch 1.68
set pin_group_gap 20.16
set pin_size {0.72 0.20}
set pin_groups {s_axis_* fabric_* m_axis_* core_* status_* scan_*}

# MIDDLE REGION
# Lanes, crossbar, pivot_unit and factor_seq hold about 2.4 mm2 of placed cells, which stays
# under 70% in a region about 1.4 mm tall across the core
set middle_height 1400.0
# Density cap (percent) over the north band during global placement. Without it the placer put
# parts of two lanes and the write registers of two banks there, and about 1,100 nets crossed the
# upper factor rows instead of about 650.
set north_band_density 30

# SRAM READ REGISTERS
# The read access leaves about 1 ns of the period, so each read register stays this close (um)
# to its macro's pin edge
set read_register_strip 50

# PLACEMENT
set placement_density 0.60
# A 2:3 die has nets of 4 mm between the bands, which design repair left unbuffered: their slew
# at sign-off's extraction broke the limits by up to 20%
set max_wire_length 800  ;# um

# SCAN
# Chains by clock port, in chain order. Spare flops stay off the chains.
set scan_chains {core_clk 15 fabric_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set test_ports {scan_en scan_mode}
set reset_ports {core_rst_n core_clk fabric_rst_n fabric_clk}  ;# and the clock of each

# CLOCK TREE
set clock_ports {core_clk fabric_clk}
set sram_clock_lead 1.30  ;# ns at the slow corner

# Share of each layer in the routed clock wire of the first 2:3 layout (1,356 mm), which weights
# the clock wire estimate of the set-up
set clock_wire_share {Metal2 0.096 Metal3 0.099 Metal4 0.296 Metal5 0.482 TopMetal1 0.028}
