# Bomu-BCU tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                          # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                      # the tile's share of 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.5         # each SRAM at full rate

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 52% utilization, fixed at RTL freeze: 107.136 x 140.130 um
[[goal]]
figure = "die_area_um2"
max = 15100

# release 1.1, area recovery: standard-cell area at most 6,700 um2
# (release 1.0: 6,876.9 um2, of which about 460 um2 are hold buffers)
[[goal]]
figure = "cell_area_um2"
max = 6700
