include = "signoff/bcu_top.limits.toml"
design = "design.json"
patience = 4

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
lef = "build/bcu_tile/bcu_tile.lef"
gds = "build/bcu_tile/6_final.gds"
lib = { slow = "build/bcu_tile/bcu_tile_SS.lib", typical = "build/bcu_tile/bcu_tile_TT.lib", fast = "build/bcu_tile/bcu_tile_FF.lib" }
