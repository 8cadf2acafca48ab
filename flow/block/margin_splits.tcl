# LANE 3 READ GATE ENABLE
# The enable runs from lane 3's pivot slot register at the south of the lane up to the read
# control, back down past the pivot gate and up again to the read gate, about 1.9 mm of wire. Three
# weak drivers on the way each carry a long wire to loads far from them. A buffer beside each
# driver takes over the far loads, so that the driver sees only a short wire.
split_loads {u_solver_core.gen_lane[3].u_lane.pv_slot[1]} \
  {u_solver_core.gen_lane\[3\].u_lane.pv_slot\[1\]$_DFFE_PP0P_/Q} {remap60817/B} sg13g2_buf_2 margin_buf_0
split_loads _013341_ _127900_/X {_155834_/B_N _155835_/A} sg13g2_buf_8 margin_buf_1
split_loads _100413_ _214972_/Y {remap48563/C remap60888/A remap60891/B} sg13g2_buf_8 margin_buf_2

# LANE 3 FLAGS GATE ENABLE
# Once the read gate had its margin, the flags gate's enable in the same lane was the worst path
# at sign-off (+0.310 ns). Its last two drivers, a two-input NOR and NAND, ran at 1.6 and 2.0 ns
# of slew into 124 and 371 fF. The far loads of the first stage's buffer and of the NOR go to
# buffers of their own, and the NAND's 1.9 mm wire to the gate gets a strong buffer.
split_loads net15689 rebuffer15689/X {_128091_/A _128090_/B_N _141682_/B} sg13g2_buf_8 margin_buf_3
split_loads _013537_ _128096_/Y {_156035_/B} sg13g2_buf_2 margin_buf_4
split_loads _041321_ _155880_/Y \
  {u_solver_core.gen_lane\[3\].u_lane.u_flags_gate.u_cell/GATE} sg13g2_buf_8 margin_buf_5
