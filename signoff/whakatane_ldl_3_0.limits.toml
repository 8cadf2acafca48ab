# Release 3.0 of Whakatane-LDL: the 140 MHz speed grade. The function, bench, outline, keep-out,
# pins and pin order of release 2.0, with the core clock at 7.14 ns (140.0 MHz) at the slow corner
# with OCV and uncertainty. Every other limit is the block's. The file stands alone: included
# limits add up and none overrides another, so the block's 7.84 ns period cannot be included here.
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
period_ns = 7.14                   # 140 MHz, above the 512x64 read access at slow with OCV (7.06 ns at most)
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

# The faster clock is a shorter step: no more cycles a step than releases 1.1 and 2.0, which read
# 9,185 on the locked bench with the core clock at 7.84 ns and at 7.14 ns alike.
[[goal]]
figure = "bench_step_cycles"
max = 9185

# The chip's power budget for the block, as in release 2.0, now at 140 MHz.
[[goal]]
figure = "power_mw"
max = 90

# OUTLINE
# The block's outline, unchanged: 3,538.08 x 2,358.72 um
[[goal]]
figure = "die_area_um2"
max = 8345400
