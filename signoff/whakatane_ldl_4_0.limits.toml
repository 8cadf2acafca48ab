# Release 4.0 of Whakatane-LDL: the derivative for the next chip. The function of release 3.2 at the
# speed grade of release 3.0 (core clock 7.14 ns, 140.0 MHz, at the slow corner with OCV and
# uncertainty), laid out anew on a 2:3 outline with every port on the west edge and the keep-out at
# the southeast corner. The outline's shape, pin edge, keep-out and utilization are the project's own
# checks; the chip's slot bounds the area here. The file stands alone: included limits add up and
# none overrides another.
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                     # ceiling: twice the planned 105,000 at eight lanes

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to chip power
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.14                   # 140 MHz, the speed grade of release 3.0
uncertainty_ns = [0.05, 0.24]
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# PORTS
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 3.5]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "step_cycle_margin"       # reference problem: 6,400 serial cycles plus 6,600 of update work at eight lanes
value = "6400 + 52800 / bench_lanes - bench_step_cycles"
min = 0

# No more cycles a step than releases 1.1 to 3.2 (9,185 on the locked bench).
[[goal]]
figure = "bench_step_cycles"
max = 9185

# The chip's power budget for the block, as from release 2.0, at 140 MHz.
[[goal]]
figure = "power_mw"
max = 90

# OUTLINE
# The next chip's slot for the block is 2,420 x 3,630 um; the outline, a 2:3 rectangle at 62%
# utilization, lies inside it.
[[goal]]
figure = "die_area_um2"
max = 8784600
