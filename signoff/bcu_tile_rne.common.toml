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
reason = "the flow swaps each plain flop for a scan flop at the floorplan and stitches the chains after global placement, spare flops included, and the change keeps every chain as it is"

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

# the revision is a metal-only change of the routed base tile, made on its spare cells
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# the layers that the change leaves as in the base: the wires, vias and fill on them
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = []
reason = "The round-to-nearest change is wired to spare cells that the base already holds, and its flops are spare flops on the gated clock's leaves, so every cell, clock sink and scan chain stays as in the base."

# no cell of the tile may be added, removed, resized or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# the change routes only its own nets and those that the router rips up beside them,
# with the clock nets untouched
[[goal]]
figure = "nets_rerouted"
max = 1000
