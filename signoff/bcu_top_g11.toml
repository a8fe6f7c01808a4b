include = ["signoff/bcu_top_g11.limits.toml", "signoff/bcu_top.common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/bcu_top_g11_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcu_top_shift.sdc"]

[vars]
tile_views = "build/bcu_tile_g11"
tile_report = "build/so_tile_g11_full/report.json"

[files]
synth = "build/bcu_top_g11/1_synth.v"
odb = "build/bcu_top_g11/eco/6_final.odb"
gds = "build/bcu_top_g11/eco/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "bcu_tile"
lef = "$tile_views/bcu_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/bcu_tile_SS.lib", typical = "$tile_views/bcu_tile_TT.lib", fast = "$tile_views/bcu_tile_FF.lib" }
# the tile's own whole run, for its power in the top's power and IR drop and for the levels check
report = "$tile_report"


# the workload at the grade's period
[power]
workload = "+test=workload +case=workload +seed=1 +period_ns=0.909"
