include = "signoff/bcu_top.limits.toml"
design = "design.json"
patience = 4

[vars]
tile_views = "build/bcu_tile"

[files]
synth = "build/bcu_top/1_synth.v"
odb = "build/bcu_top/6_final.odb"
gds = "build/bcu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "bcu_tile"
lef = "$tile_views/bcu_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/bcu_tile_SS.lib", typical = "$tile_views/bcu_tile_TT.lib", fast = "$tile_views/bcu_tile_FF.lib" }

# bus and register budgets also hold in scan shift
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ntt_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports: a tester at mid-cycle in shift, quiet in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
