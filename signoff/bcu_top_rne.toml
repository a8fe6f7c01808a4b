include = "signoff/bcu_top.limits.toml"
design = "designs/bcu_top_rne.json"
patience = 4

[[macro]]
name = "fakeram7_256x32"
model = ["build/rne/src/tb/models/fakeram7_256x32.sv"]

# scan flops, chains, lockup latches and their ports come from the flow
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps each plain flop for a scan flop at the floorplan, stitches the chains after global placement and adds a lockup latch at each tile boundary"
