include = ["signoff/bcu_tile.limits.toml", "signoff/bcu_tile_rne.common.toml"]
design = "designs/bcu_tile_rne.json"

[files]
synth = "build/bcu_tile_rne/1_synth.v"
odb = "build/bcu_tile_rne/6_final.odb"
gds = "build/bcu_tile_rne/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_tile_shift.sdc"]

# the routed tile that the change starts from
[frozen]
start = "build/bcu_tile/6_final.odb"
