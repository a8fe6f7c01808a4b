include = ["signoff/bcu_tile_g11.limits.toml", "signoff/bcu_tile_rne.common.toml"]
design = "designs/bcu_tile_rne.json"

[files]
synth = "build/bcu_tile_rne_g11/1_synth.v"
odb = "build/bcu_tile_rne_g11/6_final.odb"
gds = "build/bcu_tile_rne_g11/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bcu_tile_g11_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_tile_shift.sdc"]

# the routed tile that the change starts from
[frozen]
start = "build/bcu_tile_g11/6_final.odb"

# the workload at the grade's period
[power]
workload = "+test=workload +case=round_workload,workload +cases=build/rne/src/tests/cases +seed=1 +period_ns=0.909"
