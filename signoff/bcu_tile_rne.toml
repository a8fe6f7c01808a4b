include = "signoff/bcu_tile.limits.toml"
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

[[macro]]
name = "fakeram7_256x32"
model = ["build/rne/src/tb/models/fakeram7_256x32.sv"]

# handshakes to the bus slices in the top's bands
[[timing.port]]
name = "in_ready"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_valid"
output_ns = [0.0, 0.45]

# scan ports, threaded through the tiles at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# every other port: registers of the top beside the tile's edge
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan flops, chains and their ports come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps each plain flop for a scan flop at the floorplan and stitches the chains after global placement, and the ECO stitches its new scan flops into the same chains"

# power over the sustained stream of the workload run, from its first input beat to its last result
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# residues are 28 bits in 32-bit words
[[allow]]
what = "constant_output"
names = ["out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "a residue travels in a 32-bit word whose bits 31:28 are zero"

[[allow]]
what = "unread_input"
names = ["in_data[28]", "in_data[29]", "in_data[30]", "in_data[31]"]
reason = "input residues are canonical 28-bit values; bits 31:28 of the word are ignored"

# the revision is an ECO on the routed base tile
[frozen]
start = "build/bcu_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_control/round$*",
  "swap_history*",
  "start_value_0*",
  "u_lane_0/_2057__2469", "u_lane_0/_2071__2477", "u_lane_0/_2076__2478", "u_lane_0/_2082__2479",
  "u_lane_0/_2086__2480", "u_lane_0/_2092__2474", "u_lane_0/_2095__2473", "u_lane_0/_2100__2475",
  "u_lane_0/_2104__2476", "u_lane_0/_2121__2470", "u_lane_0/_2123__2472", "u_lane_0/_2126__2471",
  "u_lane_0/_2145__2493", "u_lane_0/_2150__2494", "u_lane_0/_2152__2492", "u_lane_0/_2157__2491",
  "u_lane_0/_2162__2495", "u_lane_0/_2166__2496", "u_lane_0/_2171__2490", "u_lane_0/_2175__2489",
  "u_lane_0/_2182__2486", "u_lane_0/_2184__2485", "u_lane_0/_2188__2488", "u_lane_0/_2192__2487",
  "u_lane_0/_2198__2481", "u_lane_0/_2203__2482", "u_lane_0/_2208__2483", "u_lane_0/_2212__2484"
]
reason = "The 32 new flops of the revision join existing leaves of the gated clock. The tie cells that held bits 27:0 of lane 0's start value at zero are removed, because the start register now drives those pins."

# at most 200 cells of the tile may be added, removed, resized or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 200

# the change routes only its own nets and those that the router rips up beside them,
# with the clock nets untouched
[[goal]]
figure = "nets_rerouted"
max = 1000
