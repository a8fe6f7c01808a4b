r06: the top's first clock tree, route and sign-off run
=======================================================

The top was built from its placement on the routed tile's views: clock tree,
hold repair on placement parasitics, global and detailed route, fill, GDS.
Then ``signoff run signoff/bcu_top.toml`` ran on it until it was stopped
during ``drc`` and ``mutants`` to free the machine.

Clock tree
----------

The stock tree builder, with the tiles as macro sinks, inserted no delay
buffers, and the top's registers came 150 to 200 ps after the tiles'
registers (FF hold -51 ps, SS setup -84 ps). Hanging the tiles' pins on the
register tree could not reach the end tiles early enough (351 to 392 ps
against a target of 191 ps), and one trunk per column spread 557 to 734 ps.
The kept structure is described in the plan (Clock trees): three symmetric
trunks from a root at the pin, delay stages at the head of the earliest group.
After the tree, the groups' mean arrivals at SS were 563.7 ps (tiles'
registers), 575.9 (north band), 572.9 (south band) and 560.7 (west block).

Two faults were found in the first sign-off run and fixed before the route
below: nets named like their buffers broke the reading of the netlist in
seven checks, and repair had buffered the trunks unequally. Clock nets are now
named ``<buffer>_clock``, the trunk nets are left alone by repair, and wires
are split every 100 um.

Route
-----

============================== =========== ========= ========= ========
Stage                          SS WNS (ps) TNS (ps)  FF hold   Cells
============================== =========== ========= ========= ========
clock tree                     -12.9       -176      +8.9      16,979
global route, after repair     -35.9       -645      -1.6      25,977
final, extracted               -63.3       -748      +10.9     25,977
============================== =========== ========= ========= ========

The router finished with no marker (327, 14, then 0 violations). Cell area is
3,324.6 um2, 20.1% of the bands and west block.

Sign-off
--------

The run passed lock, size, design, structure, placement, parasitics, corners,
grid, routing, macros, bench, coverage, constrained, exceptions, sdc, lvs,
power and gatesim. It failed these:

============== ===============================================================
Check          Finding
============== ===============================================================
crossings      ``u_tile*.out_data[31:28]`` seen as asynchronous, since the
               tile's view has no arc for its constant bits; ``rst_n`` into
               ``u_reg_port.u_core_reset_sync`` listed twice
electrical     11 pins over the 0.32 ns slew limit, worst 0.6785 ns at
               ``u_broadcast/stage[7]`` data bit 12: setup repair had left one
               buffer driving four stages over 360 um
slack          setup func SS -63.3 ps, lockup latch ``scan_lockup_3_7`` to
               ``u_tile4/scan_in[7]`` (28 endpoints); output ``scan_out[6]``
               -13.8 ps
equiv, rtl     56 tile ``scan_in`` pins differ from the synthesized netlist,
               where the lockup latches now drive them; ``rtl`` left 34
               sequencer registers undecided behind those differences
clocks         port skew 51.2 ps at SS (limit 50), 30 of 1,082 port registers
ir             a source point off the VDD straps (an error), and VSS 1.959%
               (limit 1.5%) at ``u_tile1``
============== ===============================================================

Diagnosis and fixes
-------------------

The setup misses have three causes. The broadcast root sat in the west block,
so its path to the stage beside tile 7 crossed 800 um in one cycle (-60.2 ps).
The input merge's AND tree of the tiles' ``in_ready`` zigzagged between 244
and 576 um (-36.4 ps from ``u_tile3``). The lockup latches were clocked with
the top's registers, which come the tile's insertion delay after the tiles'
pins, so a latch opened at the falling edge had about 240 ps less than half a
cycle to reach the next tile's ``scan_in`` in functional timing.

Fixes for the next run: the root register is renamed ``root_*`` and held with
both merges in regions at the middle of their bands; the lockup latches are
DLLx2, placed above the scan input that each drives and clocked from the next
tile's ``clk`` pin net through one buffer; the route stage repairs slew and
wire length again after setup repair. The constant tile bits are listed as a
static crossing, the duplicate reset entry is merged, the tiles' ``scan_in``
pins are held at 0 in the functional comparison, since a tile reads them
only while ``scan_en`` is 1 (with these three entries, equiv, rtl and
crossings pass on this layout), and the IR source rows moved to y = 16 + 20k um, where every strap
has them.

Not run: drc and mutants (stopped), and the project's own checks on this
layout.
