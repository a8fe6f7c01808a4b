include = ["signoff/bcu_tile_g11.limits.toml", "signoff/bcu_tile.common.toml"]
design = "designs/bcu_tile.json"

[files]
synth = "build/bcu_tile_g11/1_synth.v"
odb = "build/bcu_tile_g11/6_final.odb"
gds = "build/bcu_tile_g11/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcu_tile_g11_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_tile_shift.sdc"]

# the workload at the grade's period
[power]
workload = "+test=workload +case=workload +seed=1 +period_ns=0.909"
