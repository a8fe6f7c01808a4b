r08: top rebuilt with the r06 fixes
===================================

The top was rebuilt from synthesis with the fixes of r06 (broadcast root at
the middle of the north band, merges gathered per half, lockup latches
clocked from the tiles' pins, ``scan_out[7:0]`` on the east edge) on the
tile views of r07. Three problems came up on the way to the route, each found
in a trial stage run before the flow was changed.

Clock trunks in the north band
------------------------------

At global route a trunk leg of a whole tile pitch took 130 to 140 ps in the
north band against 65 ps estimated, while the south band's legs matched their
estimate. ``input_slice[1]`` was clocked 200 ps late (760 ps at SS) and
``sp_data`` to its pin registers missed hold by 116 ps at FF::

     2   56.3   60.4  139.8  452.2 ^ clk_north_trunk_2_0/Y (BUFx12f_ASAP7_75t_L)
     2   31.3   47.0  130.9  583.1 ^ clk_north_trunk_3_0/Y (BUFx12f_ASAP7_75t_L)

Every leg of a tile pitch now has a repeater halfway, and the delay stages
balance the groups' mean arrivals on global-route parasitics instead of
placement estimates. In the trial the north legs then took 36 to 56 ps and
the groups came within 24 ps of each other.

Repair at global route
----------------------

Slew repair at global route split 137 long wires. Its new nets were routed
around the full bands through the channels, and setup repair on those
estimates drove the worst slack from -73 ps to -975 ps (one broadcast bit's
buffer drove 135.7 fF). With the split nets routed again before setup repair
it was still -766 ps. The same database read with placement estimates showed
-30 ps. The top now goes from global route to detailed routing without
repair, and a scripted stage (``flow/lib/timing_eco.tcl``) repairs slew,
setup and hold on the routed database with extracted parasitics, clears the
wires of every net that changed and routes them again.

Supply straps
-------------

``signoff --only ir`` on the r06 layout, with the source points moved onto
the straps, read 1.90% on VDD and 1.95% on VSS (limit 1.5%), worst at the
tiles. The analysis draws each tile's current at the tile's centre, and the
drop grew with the distance from that centre to the nearest strap of the
rail:

====== =================== =========
Tile   centre to VSS strap VSS drop
====== =================== =========
0      0.87 um             8.9 mV
2      1.3 um              9.9 mV
4      1.7 um              10.8 mV
3      3.9 um              13.5 mV
1      4.3 um              13.7 mV
====== =================== =========

The M7 straps were 10.8 um apart, which does not divide the tile pitch of
113.184 um. They now come in VDD and VSS pairs every 9.432 um, a twelfth of
the tile pitch, with one pair centred over each tile, and the chip's feed
rows are at y = 6 + 20k um, which every strap now reaches.

Result
------

The stages after the clock tree were run with the Makefile's commands outside
make, while the tile was rebuilt from its corrected route stage, and the top's
sign-off reads that rebuilt tile (the same figures as before).

============================== =========== ========= ========= ========
Stage                          SS WNS (ps) TNS (ps)  FF hold   Cells
============================== =========== ========= ========= ========
clock tree                     -1.8        -28       +8.5      17,458
global route, no repair        -73.1       -145      -14.4     27,294
routed, extracted              -22.6       -388      +0.8      27,294
after the timing stage, final  -85.1       -551      +7.3      27,414
============================== =========== ========= ========= ========

The route went from 6,832 violations to 805, 394, 11 and 0. The timing stage
added 51 slew buffers and 39 hold buffers and fixed setup on extracted
parasitics; with every wire routed again (6,756 to 0 violations) setup came
out 62 ps worse than before it, because the new routes differ: the worst path
now runs from ``u_broadcast/top_reset`` in the north band to the output merge
in the south band, launched 118 ps after it is captured, with a BUFx2 driving
37 fF at 243 ps of slew on the way. The first try of that stage kept the old
wires of the changed nets and reached 450,000 router markers in its first
pass; it was stopped.

``signoff run signoff/bcu_top.toml`` on this database (-j 4, 50 minutes)
gave SIGNOFF FAIL with 25 checks passed:

=========== ===================================================================
Check       Result
=========== ===================================================================
slack       setup func SS -85.1 ps (285 of 7,026 endpoints, -5.90 ns), recovery
            of ``u_core_reset_sync`` from ``rst_n`` -21.8 ps, output
            ``ntt_valid`` -6.3 ps; hold passes (+58.9 ps SS, +11.1 ps FF)
electrical  34 pins over the 0.32 ns slew limit at SS, worst 0.788 ns
clocks      port skew 60.8 ps (limit 50); clock slew 86.5 ps at TT at the
            lockup latches (limit 60)
levels      failed: this run had no entry for the tile's own run; a second run
            of power, ir and levels with it passed
record      no figures recorded for the top yet
drc         pass (0 beyond 110,502 stock markers, 295 of 1,472 windows)
ir          1.02% VDD and 1.01% VSS with the tiles' 47.07 mW each (second
            run); 0.45% in the full run, which counted only the top's cells
=========== ===================================================================

Own checks on these netlists: four-state passes, flat timing gives -85 ps
(func SS) and -21 ps (shift SS) with hold passing, targets pass (IR summed
1.51% VDD, 1.49% VSS), and the scan shift simulation passes through all 10
chains (41,217 flops, 4,840 shift cycles, 82 minutes).
