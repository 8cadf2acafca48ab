# SPARE MODULES
# One module on each point of a square grid over the core. A point that falls on a macro, its halo
# or the keep-out takes the nearest free sites instead, unless a module already stands there.
set spare_pitch 230.0     ;# um
set spare_reach 60.0      ;# um from the grid point that a module's cells may spread
set spare_merge 115.0     ;# um, a moved module closer than this to another is left out
set spare_tie_fanout 8    ;# the cells' Liberty limit

# Kind, cell and count. Every input is tied low and every output left open. The flops' reset is
# held asserted, and their clock pins join the clock port's net, so the tree builds their leaves.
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

# Clock domain of a module's flops: the fabric clock for modules in the west column beside the
# stream pins, where stream_rx and stream_tx are placed, and the core clock elsewhere
set spare_fabric_ports {s_axis_* m_axis_* fabric_*}
set spare_fabric_reach 150.0  ;# um beyond the span of those pins
