# SPARE MODULES
# One module on each point of a square grid over the standard-cell rows. The pitch keeps every
# logic cell within about one pitch of each spare type (plan, section Release 3.1).
set spare_pitch 250.0     ;# um
set spare_reach 60.0      ;# um from the grid point that a module's cells may spread
set spare_tie_fanout 8    ;# the cells' Liberty limit

# Kind, cell and count. Every input is tied low and every output left open, except the flops'
# clocks, which hang on the module's own leaf buffer.
set spare_cells {
  flop  sg13g2_sdfrbpq_1 3
  nand  sg13g2_nand2_1   2
  nor   sg13g2_nor2_1    2
  aoi   sg13g2_a21oi_1   1
  oai   sg13g2_o21ai_1   1
  xor   sg13g2_xor2_1    1
  mux   sg13g2_mux2_1    1
  inv   sg13g2_inv_1     2
  invx4 sg13g2_inv_4     1
  buf   sg13g2_buf_2     1
  bufx8 sg13g2_buf_8     1
  diode sg13g2_antennanp 2
  high  sg13g2_tiehi     1
}
set spare_tie_low sg13g2_tielo
set spare_clock_buffer sg13g2_buf_4

# A module further than this from its parent net is fed through a buffer beside the net
set spare_clock_reach 100.0  ;# um
set spare_clock_feed sg13g2_buf_8

# Paths within these slacks (ns, router's extraction) keep their clock nets free of feeds
set spare_hold_guard 0.15
set spare_setup_guard 0.45
