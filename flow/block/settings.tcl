# OUTLINE
# Fixed since RTL freeze. It was sized by the outline rule of the plan at 62% utilization, with
# 3% growth for the tie cells, repair buffers and upsizing that the first placement added to the
# scanned cell area:
#   (1.5 H - 2 x) (H - 2 y) = (cells + scan growth + macros) / 0.62 + keep-out inside the core
set die_width 3538.08
set die_height 2358.72
set core_inset_sites 21  ;# east and west
set core_inset_rows 3    ;# north and south
set repair_growth 0.03
set keepout 300.0        ;# square at the northeast corner, kept for the chip's ring oscillators
set macro_halo 10.08

# SRAM READ REGISTERS
# The read access leaves about 1 ns of the period, so each read register stays this close (um)
# to its macro's pin edge
set read_register_strip 50

# PLACEMENT
# Cells take about half of the free rows. A target of 0.6 lets units cluster at their macros
# and keeps every band under about 70% once repair has added its buffers.
set placement_density 0.60

# SCAN
# Chains by clock port, in chain order. Each domain gets chains by its flop count and at least
# one, so 28,887 core and 1,294 fabric flops make 15 and 1 of 16.
set scan_chains {core_clk 15 fabric_clk 1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set test_ports {scan_en scan_mode}

# CLOCK TREE
set clock_ports {core_clk fabric_clk}
# The 512x64 read at slow with OCV (6.77 ns) and the scan flop's setup (0.34 ns) after the 0.24 ns
# uncertainty leave the read 0.20 ns short of the placement margin at 7.14 ns, so the lead must
# be 0.80 ns with ideal clocks. Under OCV the tree keeps only about 0.6 of the lead it aims at
# (0.56 ns of 0.89 at a lead of 0.90), and at 1.15 ns one macro still missed the tree's margin
# by 0.06 ns.
set sram_clock_lead 1.30  ;# ns at the slow corner

# Share of each layer in the clock wire of the first routed layout (1,056 mm in all), which
# weights the clock wire estimate of the set-up
set clock_wire_share {Metal2 0.128 Metal3 0.129 Metal4 0.336 Metal5 0.390 TopMetal1 0.017}
