# Drivers that the ECO stage resizes in its first round on the routed layout of release 4.1,
# each with the cell it has there and its new cell; a name with another cell stops the stage.
# The cells stay where they are, and that round's legalization and incremental route take in
# the wider ones.
#
# Sign-off times the slow corner with the extracted capacitance 12% up. There, the worst setup
# paths pass nets of 200 to 730 fF driven by single and double strength buffers and inverters,
# with slews up to 1.5 ns: the configuration writes into the index SRAM and the reads of factor
# bank 6 into the lanes' queues. On the router's nominal extraction they meet timing with 0.1 to
# 0.2 ns more in hand, above the routed repair's aim, so no repair touched them. The list comes
# from sign-off's path reports of commit f0cb090's layout and of a trial with the first four
# rows of each path group. The names are those of the build from a clean checkout, which
# repeats exactly.
set eco_resize {
  rebuffer15138     sg13g2_inv_1  sg13g2_inv_4
  rebuffer15141     sg13g2_inv_1  sg13g2_inv_4
  max_length44306   sg13g2_buf_2  sg13g2_buf_8
  rebuffer15144     sg13g2_inv_1  sg13g2_inv_4
  rebuffer32745     sg13g2_inv_1  sg13g2_inv_4
  max_length44681   sg13g2_buf_1  sg13g2_buf_4
  max_length44682   sg13g2_buf_2  sg13g2_buf_8
  rebuffer22610     sg13g2_buf_1  sg13g2_buf_4
  rebuffer14271     sg13g2_buf_2  sg13g2_buf_8
  max_length44728   sg13g2_buf_2  sg13g2_buf_8
  rebuffer27393     sg13g2_inv_4  sg13g2_inv_8
  rebuffer14301     sg13g2_buf_2  sg13g2_buf_8
  max_length60713   sg13g2_buf_2  sg13g2_buf_8
}
