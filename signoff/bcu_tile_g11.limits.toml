# Bomu-BCU tile, speed grade 11 (1.1 GHz): limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                          # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                      # the tile's share of 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.65        # each SRAM at full rate, 1.5 mW at 1.0 GHz scaled to 1.1 GHz

# core clock at 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the base tile's outline: 107.136 x 140.130 um
[[goal]]
figure = "die_area_um2"
max = 15100

# standard-cell area as in the base, spares included: at most 6,700 um2
# (the SLVT variant of a cell has the same footprint)
[[goal]]
figure = "cell_area_um2"
max = 6700
