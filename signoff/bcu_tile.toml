include = ["signoff/bcu_tile.limits.toml", "signoff/bcu_tile.common.toml"]
design = "designs/bcu_tile.json"

[files]
synth = "build/bcu_tile/1_synth.v"
odb = "build/bcu_tile/6_final.odb"
gds = "build/bcu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_tile_shift.sdc"]
