# Bomu-BCU top level, speed grade 11 (1.1 GHz): limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                          # twice the planned 14,000 cells

[limits]
ir_drop_pct = 1.5                      # the top's share of 2.5% per rail

[routing]
top_layer = "M7"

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

# register port clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scratchpad, north edge: the neighbours' own delays, as at 1.0 GHz
[[timing.port]]
name = "sp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# results to the NTT unit, south edge
[[timing.port]]
name = "ntt_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every other port and mode: the neighbours' driver and load
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: one 2^16-coefficient polynomial at k = 4 and 24 target moduli
[[goal]]
figure = "bench_poly_cycles"
max = 600000

# the base strip's outline: 913.842 x 152.010 um
[[goal]]
figure = "die_area_um2"
max = 139000

# standard-cell area as in the base, spares included: at most 2,850 um2
[[goal]]
figure = "cell_area_um2"
max = 2850
