[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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
reason = "the flow swaps each plain flop for a scan flop at the floorplan and stitches the chains after global placement"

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
