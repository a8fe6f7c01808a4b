include = ["signoff/bcu_top_g11.limits.toml", "signoff/bcu_top.common.toml"]
design = "designs/bcu_top_rne.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/bcu_top_g11_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_top_shift.sdc"]

[vars]
tile_views = "build/bcu_tile_rne_g11"
tile_report = "build/so_tile_rne_g11_full/report.json"

[files]
synth = "build/bcu_top_rne_g11/1_synth.v"
odb = "build/bcu_top_rne_g11/6_final.odb"
gds = "build/bcu_top_rne_g11/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["build/rne/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "bcu_tile"
lef = "$tile_views/bcu_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/bcu_tile_SS.lib", typical = "$tile_views/bcu_tile_TT.lib", fast = "$tile_views/bcu_tile_FF.lib" }
# the revised tile's own whole run, for its power in the top's power and IR drop and for the levels check
report = "$tile_report"

# The revision's top is the base top's routed database, with the revised tile in its GDS
# and views. Its database is a copy of the base's, which signoff refuses as a start, so
# the start is the base's routed DEF, written by the same final stage.
[frozen]
start = "build/bcu_top_g11/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# the top's own wires, vias and fill, on every layer
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = []
reason = "The round-to-nearest change lies inside the tiles, whose abstract and pins are those of the base, so the top keeps every cell, pin and wire."

# no cell added, removed, resized or moved, as in each tile
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# the workload at the grade's period
[power]
workload = "+test=workload +case=round_workload,workload +cases=build/rne/src/tests/cases +seed=1 +period_ns=0.909"
