include = "signoff/bcu_top.limits.toml"
design = "design.json"
patience = 4

[vars]
tile_views = "build/bcu_tile"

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
lef = "$tile_views/bcu_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/bcu_tile_SS.lib", typical = "$tile_views/bcu_tile_TT.lib", fast = "$tile_views/bcu_tile_FF.lib" }

# bus and register budgets also hold in scan shift
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ntt_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports: a tester at mid-cycle in shift, quiet in functional mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "the request level of the register port, a four-phase handshake with the response level"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.response_level"]
reason = "the response level of the core, a four-phase handshake with the request level"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_reg_port.u_core_reset_sync"]
reason = "the register port learns of a core reset through its own synchronizer of rst_n in reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
reason = "request fields held from before the request level rises until the response level is seen, taken once the synchronized request level is high"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.response_data", "u_sequencer.response_error"]
reason = "response fields written once before the response level rises and held until the next request, taken once the synchronized response level is high"

# scan flops, chains, lockup latches and their ports come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps each plain flop for a scan flop at the floorplan, stitches the chains after global placement and adds a lockup latch at each tile boundary"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the tiles' chains, open while clk is low"

# power over the sustained stream of the workload run, fed from the chip grid's M8 straps,
# which cross every M7 strap of the strip at a pitch of 20 um
[power]
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
sources.VDD = [
  ["M7", 3.698, 6.0], ["M7", 14.498, 6.0], ["M7", 25.298, 6.0], ["M7", 36.098, 6.0], ["M7", 46.898, 6.0], ["M7", 57.698, 6.0],
  ["M7", 68.498, 6.0], ["M7", 79.298, 6.0], ["M7", 90.098, 6.0], ["M7", 100.898, 6.0], ["M7", 111.698, 6.0], ["M7", 122.498, 6.0],
  ["M7", 133.298, 6.0], ["M7", 144.098, 6.0], ["M7", 154.898, 6.0], ["M7", 165.698, 6.0], ["M7", 176.498, 6.0], ["M7", 187.298, 6.0],
  ["M7", 198.098, 6.0], ["M7", 208.898, 6.0], ["M7", 219.698, 6.0], ["M7", 230.498, 6.0], ["M7", 236.560, 6.0], ["M7", 241.298, 6.0],
  ["M7", 252.098, 6.0], ["M7", 262.898, 6.0], ["M7", 273.698, 6.0], ["M7", 284.498, 6.0], ["M7", 295.298, 6.0], ["M7", 306.098, 6.0],
  ["M7", 316.898, 6.0], ["M7", 327.698, 6.0], ["M7", 338.498, 6.0], ["M7", 349.298, 6.0], ["M7", 360.098, 6.0], ["M7", 370.898, 6.0],
  ["M7", 381.698, 6.0], ["M7", 392.498, 6.0], ["M7", 403.298, 6.0], ["M7", 414.098, 6.0], ["M7", 424.898, 6.0], ["M7", 435.698, 6.0],
  ["M7", 446.498, 6.0], ["M7", 457.298, 6.0], ["M7", 462.736, 6.0], ["M7", 468.098, 6.0], ["M7", 478.898, 6.0], ["M7", 489.698, 6.0],
  ["M7", 500.498, 6.0], ["M7", 511.298, 6.0], ["M7", 522.098, 6.0], ["M7", 532.898, 6.0], ["M7", 543.698, 6.0], ["M7", 554.498, 6.0],
  ["M7", 565.298, 6.0], ["M7", 576.098, 6.0], ["M7", 586.898, 6.0], ["M7", 597.698, 6.0], ["M7", 608.498, 6.0], ["M7", 619.298, 6.0],
  ["M7", 630.098, 6.0], ["M7", 640.898, 6.0], ["M7", 651.698, 6.0], ["M7", 662.498, 6.0], ["M7", 673.298, 6.0], ["M7", 684.098, 6.0],
  ["M7", 689.104, 6.0], ["M7", 694.898, 6.0], ["M7", 705.698, 6.0], ["M7", 716.498, 6.0], ["M7", 727.298, 6.0], ["M7", 738.098, 6.0],
  ["M7", 748.898, 6.0], ["M7", 759.698, 6.0], ["M7", 770.498, 6.0], ["M7", 781.298, 6.0], ["M7", 792.098, 6.0], ["M7", 802.898, 6.0],
  ["M7", 813.698, 6.0], ["M7", 824.498, 6.0], ["M7", 835.298, 6.0], ["M7", 846.098, 6.0], ["M7", 856.898, 6.0], ["M7", 867.698, 6.0],
  ["M7", 878.498, 6.0], ["M7", 889.298, 6.0], ["M7", 900.098, 6.0], ["M7", 910.898, 6.0], ["M7", 3.698, 26.0], ["M7", 14.498, 26.0],
  ["M7", 25.298, 26.0], ["M7", 36.098, 26.0], ["M7", 46.898, 26.0], ["M7", 57.698, 26.0], ["M7", 68.498, 26.0], ["M7", 79.298, 26.0],
  ["M7", 90.098, 26.0], ["M7", 100.898, 26.0], ["M7", 111.698, 26.0], ["M7", 122.498, 26.0], ["M7", 133.298, 26.0], ["M7", 144.098, 26.0],
  ["M7", 154.898, 26.0], ["M7", 165.698, 26.0], ["M7", 176.498, 26.0], ["M7", 187.298, 26.0], ["M7", 198.098, 26.0], ["M7", 208.898, 26.0],
  ["M7", 219.698, 26.0], ["M7", 230.498, 26.0], ["M7", 236.560, 26.0], ["M7", 241.298, 26.0], ["M7", 252.098, 26.0], ["M7", 262.898, 26.0],
  ["M7", 273.698, 26.0], ["M7", 284.498, 26.0], ["M7", 295.298, 26.0], ["M7", 306.098, 26.0], ["M7", 316.898, 26.0], ["M7", 327.698, 26.0],
  ["M7", 338.498, 26.0], ["M7", 349.298, 26.0], ["M7", 360.098, 26.0], ["M7", 370.898, 26.0], ["M7", 381.698, 26.0], ["M7", 392.498, 26.0],
  ["M7", 403.298, 26.0], ["M7", 414.098, 26.0], ["M7", 424.898, 26.0], ["M7", 435.698, 26.0], ["M7", 446.498, 26.0], ["M7", 457.298, 26.0],
  ["M7", 462.736, 26.0], ["M7", 468.098, 26.0], ["M7", 478.898, 26.0], ["M7", 489.698, 26.0], ["M7", 500.498, 26.0], ["M7", 511.298, 26.0],
  ["M7", 522.098, 26.0], ["M7", 532.898, 26.0], ["M7", 543.698, 26.0], ["M7", 554.498, 26.0], ["M7", 565.298, 26.0], ["M7", 576.098, 26.0],
  ["M7", 586.898, 26.0], ["M7", 597.698, 26.0], ["M7", 608.498, 26.0], ["M7", 619.298, 26.0], ["M7", 630.098, 26.0], ["M7", 640.898, 26.0],
  ["M7", 651.698, 26.0], ["M7", 662.498, 26.0], ["M7", 673.298, 26.0], ["M7", 684.098, 26.0], ["M7", 689.104, 26.0], ["M7", 694.898, 26.0],
  ["M7", 705.698, 26.0], ["M7", 716.498, 26.0], ["M7", 727.298, 26.0], ["M7", 738.098, 26.0], ["M7", 748.898, 26.0], ["M7", 759.698, 26.0],
  ["M7", 770.498, 26.0], ["M7", 781.298, 26.0], ["M7", 792.098, 26.0], ["M7", 802.898, 26.0], ["M7", 813.698, 26.0], ["M7", 824.498, 26.0],
  ["M7", 835.298, 26.0], ["M7", 846.098, 26.0], ["M7", 856.898, 26.0], ["M7", 867.698, 26.0], ["M7", 878.498, 26.0], ["M7", 889.298, 26.0],
  ["M7", 900.098, 26.0], ["M7", 910.898, 26.0], ["M7", 3.698, 46.0], ["M7", 14.498, 46.0], ["M7", 25.298, 46.0], ["M7", 36.098, 46.0],
  ["M7", 46.898, 46.0], ["M7", 57.698, 46.0], ["M7", 68.498, 46.0], ["M7", 79.298, 46.0], ["M7", 90.098, 46.0], ["M7", 100.898, 46.0],
  ["M7", 111.698, 46.0], ["M7", 122.498, 46.0], ["M7", 133.298, 46.0], ["M7", 144.098, 46.0], ["M7", 154.898, 46.0], ["M7", 165.698, 46.0],
  ["M7", 176.498, 46.0], ["M7", 187.298, 46.0], ["M7", 198.098, 46.0], ["M7", 208.898, 46.0], ["M7", 219.698, 46.0], ["M7", 230.498, 46.0],
  ["M7", 236.560, 46.0], ["M7", 241.298, 46.0], ["M7", 252.098, 46.0], ["M7", 262.898, 46.0], ["M7", 273.698, 46.0], ["M7", 284.498, 46.0],
  ["M7", 295.298, 46.0], ["M7", 306.098, 46.0], ["M7", 316.898, 46.0], ["M7", 327.698, 46.0], ["M7", 338.498, 46.0], ["M7", 349.298, 46.0],
  ["M7", 360.098, 46.0], ["M7", 370.898, 46.0], ["M7", 381.698, 46.0], ["M7", 392.498, 46.0], ["M7", 403.298, 46.0], ["M7", 414.098, 46.0],
  ["M7", 424.898, 46.0], ["M7", 435.698, 46.0], ["M7", 446.498, 46.0], ["M7", 457.298, 46.0], ["M7", 462.736, 46.0], ["M7", 468.098, 46.0],
  ["M7", 478.898, 46.0], ["M7", 489.698, 46.0], ["M7", 500.498, 46.0], ["M7", 511.298, 46.0], ["M7", 522.098, 46.0], ["M7", 532.898, 46.0],
  ["M7", 543.698, 46.0], ["M7", 554.498, 46.0], ["M7", 565.298, 46.0], ["M7", 576.098, 46.0], ["M7", 586.898, 46.0], ["M7", 597.698, 46.0],
  ["M7", 608.498, 46.0], ["M7", 619.298, 46.0], ["M7", 630.098, 46.0], ["M7", 640.898, 46.0], ["M7", 651.698, 46.0], ["M7", 662.498, 46.0],
  ["M7", 673.298, 46.0], ["M7", 684.098, 46.0], ["M7", 689.104, 46.0], ["M7", 694.898, 46.0], ["M7", 705.698, 46.0], ["M7", 716.498, 46.0],
  ["M7", 727.298, 46.0], ["M7", 738.098, 46.0], ["M7", 748.898, 46.0], ["M7", 759.698, 46.0], ["M7", 770.498, 46.0], ["M7", 781.298, 46.0],
  ["M7", 792.098, 46.0], ["M7", 802.898, 46.0], ["M7", 813.698, 46.0], ["M7", 824.498, 46.0], ["M7", 835.298, 46.0], ["M7", 846.098, 46.0],
  ["M7", 856.898, 46.0], ["M7", 867.698, 46.0], ["M7", 878.498, 46.0], ["M7", 889.298, 46.0], ["M7", 900.098, 46.0], ["M7", 910.898, 46.0],
  ["M7", 3.698, 66.0], ["M7", 14.498, 66.0], ["M7", 25.298, 66.0], ["M7", 36.098, 66.0], ["M7", 46.898, 66.0], ["M7", 57.698, 66.0],
  ["M7", 68.498, 66.0], ["M7", 79.298, 66.0], ["M7", 90.098, 66.0], ["M7", 100.898, 66.0], ["M7", 111.698, 66.0], ["M7", 122.498, 66.0],
  ["M7", 133.298, 66.0], ["M7", 144.098, 66.0], ["M7", 154.898, 66.0], ["M7", 165.698, 66.0], ["M7", 176.498, 66.0], ["M7", 187.298, 66.0],
  ["M7", 198.098, 66.0], ["M7", 208.898, 66.0], ["M7", 219.698, 66.0], ["M7", 230.498, 66.0], ["M7", 236.560, 66.0], ["M7", 241.298, 66.0],
  ["M7", 252.098, 66.0], ["M7", 262.898, 66.0], ["M7", 273.698, 66.0], ["M7", 284.498, 66.0], ["M7", 295.298, 66.0], ["M7", 306.098, 66.0],
  ["M7", 316.898, 66.0], ["M7", 327.698, 66.0], ["M7", 338.498, 66.0], ["M7", 349.298, 66.0], ["M7", 360.098, 66.0], ["M7", 370.898, 66.0],
  ["M7", 381.698, 66.0], ["M7", 392.498, 66.0], ["M7", 403.298, 66.0], ["M7", 414.098, 66.0], ["M7", 424.898, 66.0], ["M7", 435.698, 66.0],
  ["M7", 446.498, 66.0], ["M7", 457.298, 66.0], ["M7", 462.736, 66.0], ["M7", 468.098, 66.0], ["M7", 478.898, 66.0], ["M7", 489.698, 66.0],
  ["M7", 500.498, 66.0], ["M7", 511.298, 66.0], ["M7", 522.098, 66.0], ["M7", 532.898, 66.0], ["M7", 543.698, 66.0], ["M7", 554.498, 66.0],
  ["M7", 565.298, 66.0], ["M7", 576.098, 66.0], ["M7", 586.898, 66.0], ["M7", 597.698, 66.0], ["M7", 608.498, 66.0], ["M7", 619.298, 66.0],
  ["M7", 630.098, 66.0], ["M7", 640.898, 66.0], ["M7", 651.698, 66.0], ["M7", 662.498, 66.0], ["M7", 673.298, 66.0], ["M7", 684.098, 66.0],
  ["M7", 689.104, 66.0], ["M7", 694.898, 66.0], ["M7", 705.698, 66.0], ["M7", 716.498, 66.0], ["M7", 727.298, 66.0], ["M7", 738.098, 66.0],
  ["M7", 748.898, 66.0], ["M7", 759.698, 66.0], ["M7", 770.498, 66.0], ["M7", 781.298, 66.0], ["M7", 792.098, 66.0], ["M7", 802.898, 66.0],
  ["M7", 813.698, 66.0], ["M7", 824.498, 66.0], ["M7", 835.298, 66.0], ["M7", 846.098, 66.0], ["M7", 856.898, 66.0], ["M7", 867.698, 66.0],
  ["M7", 878.498, 66.0], ["M7", 889.298, 66.0], ["M7", 900.098, 66.0], ["M7", 910.898, 66.0], ["M7", 3.698, 86.0], ["M7", 14.498, 86.0],
  ["M7", 25.298, 86.0], ["M7", 36.098, 86.0], ["M7", 46.898, 86.0], ["M7", 57.698, 86.0], ["M7", 68.498, 86.0], ["M7", 79.298, 86.0],
  ["M7", 90.098, 86.0], ["M7", 100.898, 86.0], ["M7", 111.698, 86.0], ["M7", 122.498, 86.0], ["M7", 133.298, 86.0], ["M7", 144.098, 86.0],
  ["M7", 154.898, 86.0], ["M7", 165.698, 86.0], ["M7", 176.498, 86.0], ["M7", 187.298, 86.0], ["M7", 198.098, 86.0], ["M7", 208.898, 86.0],
  ["M7", 219.698, 86.0], ["M7", 230.498, 86.0], ["M7", 236.560, 86.0], ["M7", 241.298, 86.0], ["M7", 252.098, 86.0], ["M7", 262.898, 86.0],
  ["M7", 273.698, 86.0], ["M7", 284.498, 86.0], ["M7", 295.298, 86.0], ["M7", 306.098, 86.0], ["M7", 316.898, 86.0], ["M7", 327.698, 86.0],
  ["M7", 338.498, 86.0], ["M7", 349.298, 86.0], ["M7", 360.098, 86.0], ["M7", 370.898, 86.0], ["M7", 381.698, 86.0], ["M7", 392.498, 86.0],
  ["M7", 403.298, 86.0], ["M7", 414.098, 86.0], ["M7", 424.898, 86.0], ["M7", 435.698, 86.0], ["M7", 446.498, 86.0], ["M7", 457.298, 86.0],
  ["M7", 462.736, 86.0], ["M7", 468.098, 86.0], ["M7", 478.898, 86.0], ["M7", 489.698, 86.0], ["M7", 500.498, 86.0], ["M7", 511.298, 86.0],
  ["M7", 522.098, 86.0], ["M7", 532.898, 86.0], ["M7", 543.698, 86.0], ["M7", 554.498, 86.0], ["M7", 565.298, 86.0], ["M7", 576.098, 86.0],
  ["M7", 586.898, 86.0], ["M7", 597.698, 86.0], ["M7", 608.498, 86.0], ["M7", 619.298, 86.0], ["M7", 630.098, 86.0], ["M7", 640.898, 86.0],
  ["M7", 651.698, 86.0], ["M7", 662.498, 86.0], ["M7", 673.298, 86.0], ["M7", 684.098, 86.0], ["M7", 689.104, 86.0], ["M7", 694.898, 86.0],
  ["M7", 705.698, 86.0], ["M7", 716.498, 86.0], ["M7", 727.298, 86.0], ["M7", 738.098, 86.0], ["M7", 748.898, 86.0], ["M7", 759.698, 86.0],
  ["M7", 770.498, 86.0], ["M7", 781.298, 86.0], ["M7", 792.098, 86.0], ["M7", 802.898, 86.0], ["M7", 813.698, 86.0], ["M7", 824.498, 86.0],
  ["M7", 835.298, 86.0], ["M7", 846.098, 86.0], ["M7", 856.898, 86.0], ["M7", 867.698, 86.0], ["M7", 878.498, 86.0], ["M7", 889.298, 86.0],
  ["M7", 900.098, 86.0], ["M7", 910.898, 86.0], ["M7", 3.698, 106.0], ["M7", 14.498, 106.0], ["M7", 25.298, 106.0], ["M7", 36.098, 106.0],
  ["M7", 46.898, 106.0], ["M7", 57.698, 106.0], ["M7", 68.498, 106.0], ["M7", 79.298, 106.0], ["M7", 90.098, 106.0], ["M7", 100.898, 106.0],
  ["M7", 111.698, 106.0], ["M7", 122.498, 106.0], ["M7", 133.298, 106.0], ["M7", 144.098, 106.0], ["M7", 154.898, 106.0], ["M7", 165.698, 106.0],
  ["M7", 176.498, 106.0], ["M7", 187.298, 106.0], ["M7", 198.098, 106.0], ["M7", 208.898, 106.0], ["M7", 219.698, 106.0], ["M7", 230.498, 106.0],
  ["M7", 236.560, 106.0], ["M7", 241.298, 106.0], ["M7", 252.098, 106.0], ["M7", 262.898, 106.0], ["M7", 273.698, 106.0], ["M7", 284.498, 106.0],
  ["M7", 295.298, 106.0], ["M7", 306.098, 106.0], ["M7", 316.898, 106.0], ["M7", 327.698, 106.0], ["M7", 338.498, 106.0], ["M7", 349.298, 106.0],
  ["M7", 360.098, 106.0], ["M7", 370.898, 106.0], ["M7", 381.698, 106.0], ["M7", 392.498, 106.0], ["M7", 403.298, 106.0], ["M7", 414.098, 106.0],
  ["M7", 424.898, 106.0], ["M7", 435.698, 106.0], ["M7", 446.498, 106.0], ["M7", 457.298, 106.0], ["M7", 462.736, 106.0], ["M7", 468.098, 106.0],
  ["M7", 478.898, 106.0], ["M7", 489.698, 106.0], ["M7", 500.498, 106.0], ["M7", 511.298, 106.0], ["M7", 522.098, 106.0], ["M7", 532.898, 106.0],
  ["M7", 543.698, 106.0], ["M7", 554.498, 106.0], ["M7", 565.298, 106.0], ["M7", 576.098, 106.0], ["M7", 586.898, 106.0], ["M7", 597.698, 106.0],
  ["M7", 608.498, 106.0], ["M7", 619.298, 106.0], ["M7", 630.098, 106.0], ["M7", 640.898, 106.0], ["M7", 651.698, 106.0], ["M7", 662.498, 106.0],
  ["M7", 673.298, 106.0], ["M7", 684.098, 106.0], ["M7", 689.104, 106.0], ["M7", 694.898, 106.0], ["M7", 705.698, 106.0], ["M7", 716.498, 106.0],
  ["M7", 727.298, 106.0], ["M7", 738.098, 106.0], ["M7", 748.898, 106.0], ["M7", 759.698, 106.0], ["M7", 770.498, 106.0], ["M7", 781.298, 106.0],
  ["M7", 792.098, 106.0], ["M7", 802.898, 106.0], ["M7", 813.698, 106.0], ["M7", 824.498, 106.0], ["M7", 835.298, 106.0], ["M7", 846.098, 106.0],
  ["M7", 856.898, 106.0], ["M7", 867.698, 106.0], ["M7", 878.498, 106.0], ["M7", 889.298, 106.0], ["M7", 900.098, 106.0], ["M7", 910.898, 106.0],
  ["M7", 3.698, 126.0], ["M7", 14.498, 126.0], ["M7", 25.298, 126.0], ["M7", 36.098, 126.0], ["M7", 46.898, 126.0], ["M7", 57.698, 126.0],
  ["M7", 68.498, 126.0], ["M7", 79.298, 126.0], ["M7", 90.098, 126.0], ["M7", 100.898, 126.0], ["M7", 111.698, 126.0], ["M7", 122.498, 126.0],
  ["M7", 133.298, 126.0], ["M7", 144.098, 126.0], ["M7", 154.898, 126.0], ["M7", 165.698, 126.0], ["M7", 176.498, 126.0], ["M7", 187.298, 126.0],
  ["M7", 198.098, 126.0], ["M7", 208.898, 126.0], ["M7", 219.698, 126.0], ["M7", 230.498, 126.0], ["M7", 236.560, 126.0], ["M7", 241.298, 126.0],
  ["M7", 252.098, 126.0], ["M7", 262.898, 126.0], ["M7", 273.698, 126.0], ["M7", 284.498, 126.0], ["M7", 295.298, 126.0], ["M7", 306.098, 126.0],
  ["M7", 316.898, 126.0], ["M7", 327.698, 126.0], ["M7", 338.498, 126.0], ["M7", 349.298, 126.0], ["M7", 360.098, 126.0], ["M7", 370.898, 126.0],
  ["M7", 381.698, 126.0], ["M7", 392.498, 126.0], ["M7", 403.298, 126.0], ["M7", 414.098, 126.0], ["M7", 424.898, 126.0], ["M7", 435.698, 126.0],
  ["M7", 446.498, 126.0], ["M7", 457.298, 126.0], ["M7", 462.736, 126.0], ["M7", 468.098, 126.0], ["M7", 478.898, 126.0], ["M7", 489.698, 126.0],
  ["M7", 500.498, 126.0], ["M7", 511.298, 126.0], ["M7", 522.098, 126.0], ["M7", 532.898, 126.0], ["M7", 543.698, 126.0], ["M7", 554.498, 126.0],
  ["M7", 565.298, 126.0], ["M7", 576.098, 126.0], ["M7", 586.898, 126.0], ["M7", 597.698, 126.0], ["M7", 608.498, 126.0], ["M7", 619.298, 126.0],
  ["M7", 630.098, 126.0], ["M7", 640.898, 126.0], ["M7", 651.698, 126.0], ["M7", 662.498, 126.0], ["M7", 673.298, 126.0], ["M7", 684.098, 126.0],
  ["M7", 689.104, 126.0], ["M7", 694.898, 126.0], ["M7", 705.698, 126.0], ["M7", 716.498, 126.0], ["M7", 727.298, 126.0], ["M7", 738.098, 126.0],
  ["M7", 748.898, 126.0], ["M7", 759.698, 126.0], ["M7", 770.498, 126.0], ["M7", 781.298, 126.0], ["M7", 792.098, 126.0], ["M7", 802.898, 126.0],
  ["M7", 813.698, 126.0], ["M7", 824.498, 126.0], ["M7", 835.298, 126.0], ["M7", 846.098, 126.0], ["M7", 856.898, 126.0], ["M7", 867.698, 126.0],
  ["M7", 878.498, 126.0], ["M7", 889.298, 126.0], ["M7", 900.098, 126.0], ["M7", 910.898, 126.0], ["M7", 3.698, 146.0], ["M7", 14.498, 146.0],
  ["M7", 25.298, 146.0], ["M7", 36.098, 146.0], ["M7", 46.898, 146.0], ["M7", 57.698, 146.0], ["M7", 68.498, 146.0], ["M7", 79.298, 146.0],
  ["M7", 90.098, 146.0], ["M7", 100.898, 146.0], ["M7", 111.698, 146.0], ["M7", 122.498, 146.0], ["M7", 133.298, 146.0], ["M7", 144.098, 146.0],
  ["M7", 154.898, 146.0], ["M7", 165.698, 146.0], ["M7", 176.498, 146.0], ["M7", 187.298, 146.0], ["M7", 198.098, 146.0], ["M7", 208.898, 146.0],
  ["M7", 219.698, 146.0], ["M7", 230.498, 146.0], ["M7", 236.560, 146.0], ["M7", 241.298, 146.0], ["M7", 252.098, 146.0], ["M7", 262.898, 146.0],
  ["M7", 273.698, 146.0], ["M7", 284.498, 146.0], ["M7", 295.298, 146.0], ["M7", 306.098, 146.0], ["M7", 316.898, 146.0], ["M7", 327.698, 146.0],
  ["M7", 338.498, 146.0], ["M7", 349.298, 146.0], ["M7", 360.098, 146.0], ["M7", 370.898, 146.0], ["M7", 381.698, 146.0], ["M7", 392.498, 146.0],
  ["M7", 403.298, 146.0], ["M7", 414.098, 146.0], ["M7", 424.898, 146.0], ["M7", 435.698, 146.0], ["M7", 446.498, 146.0], ["M7", 457.298, 146.0],
  ["M7", 462.736, 146.0], ["M7", 468.098, 146.0], ["M7", 478.898, 146.0], ["M7", 489.698, 146.0], ["M7", 500.498, 146.0], ["M7", 511.298, 146.0],
  ["M7", 522.098, 146.0], ["M7", 532.898, 146.0], ["M7", 543.698, 146.0], ["M7", 554.498, 146.0], ["M7", 565.298, 146.0], ["M7", 576.098, 146.0],
  ["M7", 586.898, 146.0], ["M7", 597.698, 146.0], ["M7", 608.498, 146.0], ["M7", 619.298, 146.0], ["M7", 630.098, 146.0], ["M7", 640.898, 146.0],
  ["M7", 651.698, 146.0], ["M7", 662.498, 146.0], ["M7", 673.298, 146.0], ["M7", 684.098, 146.0], ["M7", 689.104, 146.0], ["M7", 694.898, 146.0],
  ["M7", 705.698, 146.0], ["M7", 716.498, 146.0], ["M7", 727.298, 146.0], ["M7", 738.098, 146.0], ["M7", 748.898, 146.0], ["M7", 759.698, 146.0],
  ["M7", 770.498, 146.0], ["M7", 781.298, 146.0], ["M7", 792.098, 146.0], ["M7", 802.898, 146.0], ["M7", 813.698, 146.0], ["M7", 824.498, 146.0],
  ["M7", 835.298, 146.0], ["M7", 846.098, 146.0], ["M7", 856.898, 146.0], ["M7", 867.698, 146.0], ["M7", 878.498, 146.0], ["M7", 889.298, 146.0],
  ["M7", 900.098, 146.0], ["M7", 910.898, 146.0],
]
sources.VSS = [
  ["M7", 3.026, 6.0], ["M7", 13.826, 6.0], ["M7", 24.626, 6.0], ["M7", 35.426, 6.0], ["M7", 46.226, 6.0], ["M7", 57.026, 6.0],
  ["M7", 67.826, 6.0], ["M7", 78.626, 6.0], ["M7", 89.426, 6.0], ["M7", 100.226, 6.0], ["M7", 111.026, 6.0], ["M7", 121.826, 6.0],
  ["M7", 132.626, 6.0], ["M7", 143.426, 6.0], ["M7", 154.226, 6.0], ["M7", 165.026, 6.0], ["M7", 175.826, 6.0], ["M7", 186.626, 6.0],
  ["M7", 197.426, 6.0], ["M7", 208.226, 6.0], ["M7", 219.026, 6.0], ["M7", 229.826, 6.0], ["M7", 240.626, 6.0], ["M7", 251.426, 6.0],
  ["M7", 262.226, 6.0], ["M7", 273.026, 6.0], ["M7", 283.826, 6.0], ["M7", 294.626, 6.0], ["M7", 305.426, 6.0], ["M7", 316.226, 6.0],
  ["M7", 327.026, 6.0], ["M7", 337.826, 6.0], ["M7", 348.626, 6.0], ["M7", 359.426, 6.0], ["M7", 370.226, 6.0], ["M7", 381.026, 6.0],
  ["M7", 391.826, 6.0], ["M7", 402.626, 6.0], ["M7", 413.426, 6.0], ["M7", 424.226, 6.0], ["M7", 435.026, 6.0], ["M7", 445.826, 6.0],
  ["M7", 456.626, 6.0], ["M7", 463.440, 6.0], ["M7", 467.426, 6.0], ["M7", 478.226, 6.0], ["M7", 489.026, 6.0], ["M7", 499.826, 6.0],
  ["M7", 510.626, 6.0], ["M7", 521.426, 6.0], ["M7", 532.226, 6.0], ["M7", 543.026, 6.0], ["M7", 553.826, 6.0], ["M7", 564.626, 6.0],
  ["M7", 575.426, 6.0], ["M7", 586.226, 6.0], ["M7", 597.026, 6.0], ["M7", 607.826, 6.0], ["M7", 618.626, 6.0], ["M7", 629.426, 6.0],
  ["M7", 640.226, 6.0], ["M7", 651.026, 6.0], ["M7", 661.826, 6.0], ["M7", 672.626, 6.0], ["M7", 683.426, 6.0], ["M7", 689.808, 6.0],
  ["M7", 694.226, 6.0], ["M7", 705.026, 6.0], ["M7", 715.826, 6.0], ["M7", 726.626, 6.0], ["M7", 737.426, 6.0], ["M7", 748.226, 6.0],
  ["M7", 759.026, 6.0], ["M7", 769.826, 6.0], ["M7", 780.626, 6.0], ["M7", 791.426, 6.0], ["M7", 802.226, 6.0], ["M7", 813.026, 6.0],
  ["M7", 823.826, 6.0], ["M7", 834.626, 6.0], ["M7", 845.426, 6.0], ["M7", 856.226, 6.0], ["M7", 867.026, 6.0], ["M7", 877.826, 6.0],
  ["M7", 888.626, 6.0], ["M7", 899.426, 6.0], ["M7", 910.226, 6.0], ["M7", 3.026, 26.0], ["M7", 13.826, 26.0], ["M7", 24.626, 26.0],
  ["M7", 35.426, 26.0], ["M7", 46.226, 26.0], ["M7", 57.026, 26.0], ["M7", 67.826, 26.0], ["M7", 78.626, 26.0], ["M7", 89.426, 26.0],
  ["M7", 100.226, 26.0], ["M7", 111.026, 26.0], ["M7", 121.826, 26.0], ["M7", 132.626, 26.0], ["M7", 143.426, 26.0], ["M7", 154.226, 26.0],
  ["M7", 165.026, 26.0], ["M7", 175.826, 26.0], ["M7", 186.626, 26.0], ["M7", 197.426, 26.0], ["M7", 208.226, 26.0], ["M7", 219.026, 26.0],
  ["M7", 229.826, 26.0], ["M7", 240.626, 26.0], ["M7", 251.426, 26.0], ["M7", 262.226, 26.0], ["M7", 273.026, 26.0], ["M7", 283.826, 26.0],
  ["M7", 294.626, 26.0], ["M7", 305.426, 26.0], ["M7", 316.226, 26.0], ["M7", 327.026, 26.0], ["M7", 337.826, 26.0], ["M7", 348.626, 26.0],
  ["M7", 359.426, 26.0], ["M7", 370.226, 26.0], ["M7", 381.026, 26.0], ["M7", 391.826, 26.0], ["M7", 402.626, 26.0], ["M7", 413.426, 26.0],
  ["M7", 424.226, 26.0], ["M7", 435.026, 26.0], ["M7", 445.826, 26.0], ["M7", 456.626, 26.0], ["M7", 463.440, 26.0], ["M7", 467.426, 26.0],
  ["M7", 478.226, 26.0], ["M7", 489.026, 26.0], ["M7", 499.826, 26.0], ["M7", 510.626, 26.0], ["M7", 521.426, 26.0], ["M7", 532.226, 26.0],
  ["M7", 543.026, 26.0], ["M7", 553.826, 26.0], ["M7", 564.626, 26.0], ["M7", 575.426, 26.0], ["M7", 586.226, 26.0], ["M7", 597.026, 26.0],
  ["M7", 607.826, 26.0], ["M7", 618.626, 26.0], ["M7", 629.426, 26.0], ["M7", 640.226, 26.0], ["M7", 651.026, 26.0], ["M7", 661.826, 26.0],
  ["M7", 672.626, 26.0], ["M7", 683.426, 26.0], ["M7", 689.808, 26.0], ["M7", 694.226, 26.0], ["M7", 705.026, 26.0], ["M7", 715.826, 26.0],
  ["M7", 726.626, 26.0], ["M7", 737.426, 26.0], ["M7", 748.226, 26.0], ["M7", 759.026, 26.0], ["M7", 769.826, 26.0], ["M7", 780.626, 26.0],
  ["M7", 791.426, 26.0], ["M7", 802.226, 26.0], ["M7", 813.026, 26.0], ["M7", 823.826, 26.0], ["M7", 834.626, 26.0], ["M7", 845.426, 26.0],
  ["M7", 856.226, 26.0], ["M7", 867.026, 26.0], ["M7", 877.826, 26.0], ["M7", 888.626, 26.0], ["M7", 899.426, 26.0], ["M7", 910.226, 26.0],
  ["M7", 3.026, 46.0], ["M7", 13.826, 46.0], ["M7", 24.626, 46.0], ["M7", 35.426, 46.0], ["M7", 46.226, 46.0], ["M7", 57.026, 46.0],
  ["M7", 67.826, 46.0], ["M7", 78.626, 46.0], ["M7", 89.426, 46.0], ["M7", 100.226, 46.0], ["M7", 111.026, 46.0], ["M7", 121.826, 46.0],
  ["M7", 132.626, 46.0], ["M7", 143.426, 46.0], ["M7", 154.226, 46.0], ["M7", 165.026, 46.0], ["M7", 175.826, 46.0], ["M7", 186.626, 46.0],
  ["M7", 197.426, 46.0], ["M7", 208.226, 46.0], ["M7", 219.026, 46.0], ["M7", 229.826, 46.0], ["M7", 240.626, 46.0], ["M7", 251.426, 46.0],
  ["M7", 262.226, 46.0], ["M7", 273.026, 46.0], ["M7", 283.826, 46.0], ["M7", 294.626, 46.0], ["M7", 305.426, 46.0], ["M7", 316.226, 46.0],
  ["M7", 327.026, 46.0], ["M7", 337.826, 46.0], ["M7", 348.626, 46.0], ["M7", 359.426, 46.0], ["M7", 370.226, 46.0], ["M7", 381.026, 46.0],
  ["M7", 391.826, 46.0], ["M7", 402.626, 46.0], ["M7", 413.426, 46.0], ["M7", 424.226, 46.0], ["M7", 435.026, 46.0], ["M7", 445.826, 46.0],
  ["M7", 456.626, 46.0], ["M7", 463.440, 46.0], ["M7", 467.426, 46.0], ["M7", 478.226, 46.0], ["M7", 489.026, 46.0], ["M7", 499.826, 46.0],
  ["M7", 510.626, 46.0], ["M7", 521.426, 46.0], ["M7", 532.226, 46.0], ["M7", 543.026, 46.0], ["M7", 553.826, 46.0], ["M7", 564.626, 46.0],
  ["M7", 575.426, 46.0], ["M7", 586.226, 46.0], ["M7", 597.026, 46.0], ["M7", 607.826, 46.0], ["M7", 618.626, 46.0], ["M7", 629.426, 46.0],
  ["M7", 640.226, 46.0], ["M7", 651.026, 46.0], ["M7", 661.826, 46.0], ["M7", 672.626, 46.0], ["M7", 683.426, 46.0], ["M7", 689.808, 46.0],
  ["M7", 694.226, 46.0], ["M7", 705.026, 46.0], ["M7", 715.826, 46.0], ["M7", 726.626, 46.0], ["M7", 737.426, 46.0], ["M7", 748.226, 46.0],
  ["M7", 759.026, 46.0], ["M7", 769.826, 46.0], ["M7", 780.626, 46.0], ["M7", 791.426, 46.0], ["M7", 802.226, 46.0], ["M7", 813.026, 46.0],
  ["M7", 823.826, 46.0], ["M7", 834.626, 46.0], ["M7", 845.426, 46.0], ["M7", 856.226, 46.0], ["M7", 867.026, 46.0], ["M7", 877.826, 46.0],
  ["M7", 888.626, 46.0], ["M7", 899.426, 46.0], ["M7", 910.226, 46.0], ["M7", 3.026, 66.0], ["M7", 13.826, 66.0], ["M7", 24.626, 66.0],
  ["M7", 35.426, 66.0], ["M7", 46.226, 66.0], ["M7", 57.026, 66.0], ["M7", 67.826, 66.0], ["M7", 78.626, 66.0], ["M7", 89.426, 66.0],
  ["M7", 100.226, 66.0], ["M7", 111.026, 66.0], ["M7", 121.826, 66.0], ["M7", 132.626, 66.0], ["M7", 143.426, 66.0], ["M7", 154.226, 66.0],
  ["M7", 165.026, 66.0], ["M7", 175.826, 66.0], ["M7", 186.626, 66.0], ["M7", 197.426, 66.0], ["M7", 208.226, 66.0], ["M7", 219.026, 66.0],
  ["M7", 229.826, 66.0], ["M7", 240.626, 66.0], ["M7", 251.426, 66.0], ["M7", 262.226, 66.0], ["M7", 273.026, 66.0], ["M7", 283.826, 66.0],
  ["M7", 294.626, 66.0], ["M7", 305.426, 66.0], ["M7", 316.226, 66.0], ["M7", 327.026, 66.0], ["M7", 337.826, 66.0], ["M7", 348.626, 66.0],
  ["M7", 359.426, 66.0], ["M7", 370.226, 66.0], ["M7", 381.026, 66.0], ["M7", 391.826, 66.0], ["M7", 402.626, 66.0], ["M7", 413.426, 66.0],
  ["M7", 424.226, 66.0], ["M7", 435.026, 66.0], ["M7", 445.826, 66.0], ["M7", 456.626, 66.0], ["M7", 463.440, 66.0], ["M7", 467.426, 66.0],
  ["M7", 478.226, 66.0], ["M7", 489.026, 66.0], ["M7", 499.826, 66.0], ["M7", 510.626, 66.0], ["M7", 521.426, 66.0], ["M7", 532.226, 66.0],
  ["M7", 543.026, 66.0], ["M7", 553.826, 66.0], ["M7", 564.626, 66.0], ["M7", 575.426, 66.0], ["M7", 586.226, 66.0], ["M7", 597.026, 66.0],
  ["M7", 607.826, 66.0], ["M7", 618.626, 66.0], ["M7", 629.426, 66.0], ["M7", 640.226, 66.0], ["M7", 651.026, 66.0], ["M7", 661.826, 66.0],
  ["M7", 672.626, 66.0], ["M7", 683.426, 66.0], ["M7", 689.808, 66.0], ["M7", 694.226, 66.0], ["M7", 705.026, 66.0], ["M7", 715.826, 66.0],
  ["M7", 726.626, 66.0], ["M7", 737.426, 66.0], ["M7", 748.226, 66.0], ["M7", 759.026, 66.0], ["M7", 769.826, 66.0], ["M7", 780.626, 66.0],
  ["M7", 791.426, 66.0], ["M7", 802.226, 66.0], ["M7", 813.026, 66.0], ["M7", 823.826, 66.0], ["M7", 834.626, 66.0], ["M7", 845.426, 66.0],
  ["M7", 856.226, 66.0], ["M7", 867.026, 66.0], ["M7", 877.826, 66.0], ["M7", 888.626, 66.0], ["M7", 899.426, 66.0], ["M7", 910.226, 66.0],
  ["M7", 3.026, 86.0], ["M7", 13.826, 86.0], ["M7", 24.626, 86.0], ["M7", 35.426, 86.0], ["M7", 46.226, 86.0], ["M7", 57.026, 86.0],
  ["M7", 67.826, 86.0], ["M7", 78.626, 86.0], ["M7", 89.426, 86.0], ["M7", 100.226, 86.0], ["M7", 111.026, 86.0], ["M7", 121.826, 86.0],
  ["M7", 132.626, 86.0], ["M7", 143.426, 86.0], ["M7", 154.226, 86.0], ["M7", 165.026, 86.0], ["M7", 175.826, 86.0], ["M7", 186.626, 86.0],
  ["M7", 197.426, 86.0], ["M7", 208.226, 86.0], ["M7", 219.026, 86.0], ["M7", 229.826, 86.0], ["M7", 240.626, 86.0], ["M7", 251.426, 86.0],
  ["M7", 262.226, 86.0], ["M7", 273.026, 86.0], ["M7", 283.826, 86.0], ["M7", 294.626, 86.0], ["M7", 305.426, 86.0], ["M7", 316.226, 86.0],
  ["M7", 327.026, 86.0], ["M7", 337.826, 86.0], ["M7", 348.626, 86.0], ["M7", 359.426, 86.0], ["M7", 370.226, 86.0], ["M7", 381.026, 86.0],
  ["M7", 391.826, 86.0], ["M7", 402.626, 86.0], ["M7", 413.426, 86.0], ["M7", 424.226, 86.0], ["M7", 435.026, 86.0], ["M7", 445.826, 86.0],
  ["M7", 456.626, 86.0], ["M7", 463.440, 86.0], ["M7", 467.426, 86.0], ["M7", 478.226, 86.0], ["M7", 489.026, 86.0], ["M7", 499.826, 86.0],
  ["M7", 510.626, 86.0], ["M7", 521.426, 86.0], ["M7", 532.226, 86.0], ["M7", 543.026, 86.0], ["M7", 553.826, 86.0], ["M7", 564.626, 86.0],
  ["M7", 575.426, 86.0], ["M7", 586.226, 86.0], ["M7", 597.026, 86.0], ["M7", 607.826, 86.0], ["M7", 618.626, 86.0], ["M7", 629.426, 86.0],
  ["M7", 640.226, 86.0], ["M7", 651.026, 86.0], ["M7", 661.826, 86.0], ["M7", 672.626, 86.0], ["M7", 683.426, 86.0], ["M7", 689.808, 86.0],
  ["M7", 694.226, 86.0], ["M7", 705.026, 86.0], ["M7", 715.826, 86.0], ["M7", 726.626, 86.0], ["M7", 737.426, 86.0], ["M7", 748.226, 86.0],
  ["M7", 759.026, 86.0], ["M7", 769.826, 86.0], ["M7", 780.626, 86.0], ["M7", 791.426, 86.0], ["M7", 802.226, 86.0], ["M7", 813.026, 86.0],
  ["M7", 823.826, 86.0], ["M7", 834.626, 86.0], ["M7", 845.426, 86.0], ["M7", 856.226, 86.0], ["M7", 867.026, 86.0], ["M7", 877.826, 86.0],
  ["M7", 888.626, 86.0], ["M7", 899.426, 86.0], ["M7", 910.226, 86.0], ["M7", 3.026, 106.0], ["M7", 13.826, 106.0], ["M7", 24.626, 106.0],
  ["M7", 35.426, 106.0], ["M7", 46.226, 106.0], ["M7", 57.026, 106.0], ["M7", 67.826, 106.0], ["M7", 78.626, 106.0], ["M7", 89.426, 106.0],
  ["M7", 100.226, 106.0], ["M7", 111.026, 106.0], ["M7", 121.826, 106.0], ["M7", 132.626, 106.0], ["M7", 143.426, 106.0], ["M7", 154.226, 106.0],
  ["M7", 165.026, 106.0], ["M7", 175.826, 106.0], ["M7", 186.626, 106.0], ["M7", 197.426, 106.0], ["M7", 208.226, 106.0], ["M7", 219.026, 106.0],
  ["M7", 229.826, 106.0], ["M7", 240.626, 106.0], ["M7", 251.426, 106.0], ["M7", 262.226, 106.0], ["M7", 273.026, 106.0], ["M7", 283.826, 106.0],
  ["M7", 294.626, 106.0], ["M7", 305.426, 106.0], ["M7", 316.226, 106.0], ["M7", 327.026, 106.0], ["M7", 337.826, 106.0], ["M7", 348.626, 106.0],
  ["M7", 359.426, 106.0], ["M7", 370.226, 106.0], ["M7", 381.026, 106.0], ["M7", 391.826, 106.0], ["M7", 402.626, 106.0], ["M7", 413.426, 106.0],
  ["M7", 424.226, 106.0], ["M7", 435.026, 106.0], ["M7", 445.826, 106.0], ["M7", 456.626, 106.0], ["M7", 463.440, 106.0], ["M7", 467.426, 106.0],
  ["M7", 478.226, 106.0], ["M7", 489.026, 106.0], ["M7", 499.826, 106.0], ["M7", 510.626, 106.0], ["M7", 521.426, 106.0], ["M7", 532.226, 106.0],
  ["M7", 543.026, 106.0], ["M7", 553.826, 106.0], ["M7", 564.626, 106.0], ["M7", 575.426, 106.0], ["M7", 586.226, 106.0], ["M7", 597.026, 106.0],
  ["M7", 607.826, 106.0], ["M7", 618.626, 106.0], ["M7", 629.426, 106.0], ["M7", 640.226, 106.0], ["M7", 651.026, 106.0], ["M7", 661.826, 106.0],
  ["M7", 672.626, 106.0], ["M7", 683.426, 106.0], ["M7", 689.808, 106.0], ["M7", 694.226, 106.0], ["M7", 705.026, 106.0], ["M7", 715.826, 106.0],
  ["M7", 726.626, 106.0], ["M7", 737.426, 106.0], ["M7", 748.226, 106.0], ["M7", 759.026, 106.0], ["M7", 769.826, 106.0], ["M7", 780.626, 106.0],
  ["M7", 791.426, 106.0], ["M7", 802.226, 106.0], ["M7", 813.026, 106.0], ["M7", 823.826, 106.0], ["M7", 834.626, 106.0], ["M7", 845.426, 106.0],
  ["M7", 856.226, 106.0], ["M7", 867.026, 106.0], ["M7", 877.826, 106.0], ["M7", 888.626, 106.0], ["M7", 899.426, 106.0], ["M7", 910.226, 106.0],
  ["M7", 3.026, 126.0], ["M7", 13.826, 126.0], ["M7", 24.626, 126.0], ["M7", 35.426, 126.0], ["M7", 46.226, 126.0], ["M7", 57.026, 126.0],
  ["M7", 67.826, 126.0], ["M7", 78.626, 126.0], ["M7", 89.426, 126.0], ["M7", 100.226, 126.0], ["M7", 111.026, 126.0], ["M7", 121.826, 126.0],
  ["M7", 132.626, 126.0], ["M7", 143.426, 126.0], ["M7", 154.226, 126.0], ["M7", 165.026, 126.0], ["M7", 175.826, 126.0], ["M7", 186.626, 126.0],
  ["M7", 197.426, 126.0], ["M7", 208.226, 126.0], ["M7", 219.026, 126.0], ["M7", 229.826, 126.0], ["M7", 240.626, 126.0], ["M7", 251.426, 126.0],
  ["M7", 262.226, 126.0], ["M7", 273.026, 126.0], ["M7", 283.826, 126.0], ["M7", 294.626, 126.0], ["M7", 305.426, 126.0], ["M7", 316.226, 126.0],
  ["M7", 327.026, 126.0], ["M7", 337.826, 126.0], ["M7", 348.626, 126.0], ["M7", 359.426, 126.0], ["M7", 370.226, 126.0], ["M7", 381.026, 126.0],
  ["M7", 391.826, 126.0], ["M7", 402.626, 126.0], ["M7", 413.426, 126.0], ["M7", 424.226, 126.0], ["M7", 435.026, 126.0], ["M7", 445.826, 126.0],
  ["M7", 456.626, 126.0], ["M7", 463.440, 126.0], ["M7", 467.426, 126.0], ["M7", 478.226, 126.0], ["M7", 489.026, 126.0], ["M7", 499.826, 126.0],
  ["M7", 510.626, 126.0], ["M7", 521.426, 126.0], ["M7", 532.226, 126.0], ["M7", 543.026, 126.0], ["M7", 553.826, 126.0], ["M7", 564.626, 126.0],
  ["M7", 575.426, 126.0], ["M7", 586.226, 126.0], ["M7", 597.026, 126.0], ["M7", 607.826, 126.0], ["M7", 618.626, 126.0], ["M7", 629.426, 126.0],
  ["M7", 640.226, 126.0], ["M7", 651.026, 126.0], ["M7", 661.826, 126.0], ["M7", 672.626, 126.0], ["M7", 683.426, 126.0], ["M7", 689.808, 126.0],
  ["M7", 694.226, 126.0], ["M7", 705.026, 126.0], ["M7", 715.826, 126.0], ["M7", 726.626, 126.0], ["M7", 737.426, 126.0], ["M7", 748.226, 126.0],
  ["M7", 759.026, 126.0], ["M7", 769.826, 126.0], ["M7", 780.626, 126.0], ["M7", 791.426, 126.0], ["M7", 802.226, 126.0], ["M7", 813.026, 126.0],
  ["M7", 823.826, 126.0], ["M7", 834.626, 126.0], ["M7", 845.426, 126.0], ["M7", 856.226, 126.0], ["M7", 867.026, 126.0], ["M7", 877.826, 126.0],
  ["M7", 888.626, 126.0], ["M7", 899.426, 126.0], ["M7", 910.226, 126.0], ["M7", 3.026, 146.0], ["M7", 13.826, 146.0], ["M7", 24.626, 146.0],
  ["M7", 35.426, 146.0], ["M7", 46.226, 146.0], ["M7", 57.026, 146.0], ["M7", 67.826, 146.0], ["M7", 78.626, 146.0], ["M7", 89.426, 146.0],
  ["M7", 100.226, 146.0], ["M7", 111.026, 146.0], ["M7", 121.826, 146.0], ["M7", 132.626, 146.0], ["M7", 143.426, 146.0], ["M7", 154.226, 146.0],
  ["M7", 165.026, 146.0], ["M7", 175.826, 146.0], ["M7", 186.626, 146.0], ["M7", 197.426, 146.0], ["M7", 208.226, 146.0], ["M7", 219.026, 146.0],
  ["M7", 229.826, 146.0], ["M7", 240.626, 146.0], ["M7", 251.426, 146.0], ["M7", 262.226, 146.0], ["M7", 273.026, 146.0], ["M7", 283.826, 146.0],
  ["M7", 294.626, 146.0], ["M7", 305.426, 146.0], ["M7", 316.226, 146.0], ["M7", 327.026, 146.0], ["M7", 337.826, 146.0], ["M7", 348.626, 146.0],
  ["M7", 359.426, 146.0], ["M7", 370.226, 146.0], ["M7", 381.026, 146.0], ["M7", 391.826, 146.0], ["M7", 402.626, 146.0], ["M7", 413.426, 146.0],
  ["M7", 424.226, 146.0], ["M7", 435.026, 146.0], ["M7", 445.826, 146.0], ["M7", 456.626, 146.0], ["M7", 463.440, 146.0], ["M7", 467.426, 146.0],
  ["M7", 478.226, 146.0], ["M7", 489.026, 146.0], ["M7", 499.826, 146.0], ["M7", 510.626, 146.0], ["M7", 521.426, 146.0], ["M7", 532.226, 146.0],
  ["M7", 543.026, 146.0], ["M7", 553.826, 146.0], ["M7", 564.626, 146.0], ["M7", 575.426, 146.0], ["M7", 586.226, 146.0], ["M7", 597.026, 146.0],
  ["M7", 607.826, 146.0], ["M7", 618.626, 146.0], ["M7", 629.426, 146.0], ["M7", 640.226, 146.0], ["M7", 651.026, 146.0], ["M7", 661.826, 146.0],
  ["M7", 672.626, 146.0], ["M7", 683.426, 146.0], ["M7", 689.808, 146.0], ["M7", 694.226, 146.0], ["M7", 705.026, 146.0], ["M7", 715.826, 146.0],
  ["M7", 726.626, 146.0], ["M7", 737.426, 146.0], ["M7", 748.226, 146.0], ["M7", 759.026, 146.0], ["M7", 769.826, 146.0], ["M7", 780.626, 146.0],
  ["M7", 791.426, 146.0], ["M7", 802.226, 146.0], ["M7", 813.026, 146.0], ["M7", 823.826, 146.0], ["M7", 834.626, 146.0], ["M7", 845.426, 146.0],
  ["M7", 856.226, 146.0], ["M7", 867.026, 146.0], ["M7", 877.826, 146.0], ["M7", 888.626, 146.0], ["M7", 899.426, 146.0], ["M7", 910.226, 146.0],
]
