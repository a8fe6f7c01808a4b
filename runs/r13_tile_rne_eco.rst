r13: round-to-nearest ECO on the routed tile
============================================

``flow/bcu_tile/eco.tcl`` applied the round-to-nearest change to the routed
base tile of r07 (``build/bcu_tile/6_final.odb``) and wrote the revision's
database, GDS and views to ``build/bcu_tile_rne``. The script finds lane 0's
start-value select by its tie cells, the bank port, the configuration decode,
the MAC control's target and the fetch start by query, adds the new flops
under the names that synthesis of the patched RTL gives them (SDFHx1, like
every functional flop), puts each on the clock leaf of its nearest flop (one
new flop a leaf, at most 12 sinks a leaf), and stitches four into each scan
chain after the chain's nearest flop (chains of 598 and 599 flops). Every
existing cell was locked while the new ones were legalized.

Cells, from the sign-off's frozen check: 121 added, 28 removed (the tie cells
of start bits 27:0), 0 resized, 0 moved; 149 against the limit of 200.

Routing only the changed nets left 480, then 609 router violations, mostly
on the 28 bank read data nets, which gained loads across the tile. The script
therefore clears every wire and routes the tile again from a fresh global
route, which came out clean, so the frozen check counts 32,644 nets rerouted.
The ECO took 49 minutes, 41 of them in detailed routing.

The whole sign-off (``signoff run signoff/bcu_tile_rne.toml``, 51 minutes)
passed 29 checks: equivalence against the patched RTL's synthesis (6 of 6),
frozen (ports, pins, pin order, outline, clock tree, placement), the goal of
at most 200 cells, slack, clocks, electrical, DRC (0 beyond 10,503 stock
markers), LVS, IR drop 0.50%, power 47.2 mW, bench (589,948 cycles with ROUND
set), coverage 100% and mutants. Its verdict is FAIL on ``record`` alone,
because ``runs/signoff.csv`` has no figures for ``bcu_tile_rne`` yet; the
run that records them has not been made.

=========== =========== =========== =========== ===========
Mode        SS setup    SS hold     FF setup    FF hold
=========== =========== =========== =========== ===========
func        +40.6 ps    +30.6 ps    +362.1 ps   +4.7 ps
shift       +4.190 ns   +30.6 ps    +4.337 ns   +4.7 ps
=========== =========== =========== =========== ===========

The worst hold paths are two new scan paths (``swap_history[2]`` into
``u_input/beat_inverse[19]``, 4.7 ps, and ``start_value_0[26]`` into lane 0's
multiplier, 6.5 ps). Flat timing reads hold inside a block a few ps worse
than the block alone, so the revision's top may miss there; the ECO's hold
check should carry about 10 ps of margin. The scan shift simulation passes on
the revision's netlist (4,790 flops).

Not done: the record of the revision's figures, ``bcu_top_rne``, the
revision's own scripts in ``make signoff``, and make stamps of these stages
(the stages were run by their commands, so ``make`` rebuilds them).
