r18: the top and the round-to-nearest revision on the new tile
==============================================================

The top was rebuilt on the r17 tile's views with the fixes of r16 (no hold
repair at the clock tree stage, no hold margin at the route stage, HB1xp67 for
every hold repair, the timing stage's 10 ps repair on extracted wires), and
the round-to-nearest ECO was run on the r17 tile with its new routing (only
the nets it touches). ``THREADS=8`` for the top, 4 for the ECO.

Global route of the top
-----------------------

The first try (r17, the layer adjustment of a quarter as in 1.0) found 866
endpoints short at the route stage and closed them with 204 hold buffers,
against about 5,340 in r15. Global route still needed extra iterations and
stopped after 94 of them:

.. code-block:: text

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report named 16 gcells one track over, all horizontal, in the north band
at x = 128 to 131 um and 217 to 228 um, over tile 1, where the input slices'
logic (94 cells in those two windows), broadcast stage flops and clock leaf
buffers sit together; the whole strip used 13% of its tracks. So the hold
buffers were not what kept the band's global route iterating: r15 had needed
74 iterations with 5,340 hold buffers from the route stage and 1,829 from the
clock tree stage. Global route alone on the
same database converged in 43 iterations (229 s) with a fifth of each layer
kept for the router, and in 27 with 0.15 (90 s, 6% less wire). The top now
keeps a fifth (``route_layer_adjustment`` in its setup), in the route stage
and the timing stage. The tile keeps a quarter.

With it, the route stage converged in 43 extra iterations with no overflow,
detailed routing ended with 0 markers, and the stage took 17 minutes (54 in
r15). The timing stage took 55 minutes (114 in r15): 30, 16 and 17 clock
delay stages in its passes (28, 25 and 23 in r15), 336, 72 and 9 hold
buffers.

================================ ============ ============ ============
Cells by class (cell_classes)    r15          r18, timing  r18, final
                                              stage
================================ ============ ============ ============
logic from synthesis             12,531       12,531       12,531
clock tree                       719          699          699
hold buffers                     7,170        1,326        1,422
  on scan paths only             2,604        124          135
  on scan and functional paths   1,783        1            1
  on functional paths only       2,783        1,201        1,286
slew and design repair           2,000        2,031        2,031
setup repair                     28           13           13
port buffers, ties, latches      698          698          698
standard cells                   23,146       17,298       17,394
================================ ============ ============ ============

The timing stage's last report (extracted): setup 0 ps at SS (a lockup latch
that borrows), +82.9 ps at FF; hold +21.2 ps at SS, +9.9 ps at FF. Clock
insertion at SS 400 to 704 ps (414 to 723 ps in r15), at FF 242 to 285 ps.

Repair after the timing stage
-----------------------------

The first sign-off of this top failed on ``electrical`` alone: one pin over
the slew limit in every mode and corner, ``wire4598/A`` at 360 ps against
320 ps. Its net is a crossing between the bands: ``wire4112``, a BUFx12f in
the south band at x = 507.8 um, drove ``wire4598`` in the north band at
526.3 um over 102 um of M6 in the bands and 141 um of M7 over tile 4. The
timing stage's last pass had made it and had no pass after it to see it. Its
hold at FF was +1.8 ps at sign-off.

A new stage (``make repair-top``, ``flow/lib/repair_eco.tcl``) now follows
the timing stage. Each pass extracts a copy of the database in a session of
its own, makes each driver of a pin over the slew limit the strongest of its
kind and, for a crossing, moves it under its load, repairs hold to the timing
stage's 10 ps, and routes again only the nets that changed. Its first read of
the written database gave -2.3 ps of hold at FF where the timing stage's own
extraction, in the session that had routed, had read +9.9 ps. Upsizing
``wire4112`` to BUFx24 alone left the pin over the limit; moving it 17.3 um
to lie under its load cleared it. The passes added 84 and 12 hold buffers and
ended at +10.0 ps of hold at FF, no pin over its slew limit and 0 router
markers, in 27 minutes.

While the timing stage routed, one incremental global route wrote a
congestion report into the working folder, under a file name of one control
character, with 178 tracks over in one gcell of the north band on the clock
trunk ``clk_north_trunk_4_1_clock``; the stage's detailed routing ended with 0
markers, and the report was not kept.

Round-to-nearest ECO
--------------------

The ECO's scan stitching walked each chain through buffers whose names begin
with BUF or INV, and stopped at the first HB1xp67 of the new base
(``eco: a scan chain forks or ends at scan_in[0]``); it now passes them too.
Its first full run then gave the tile 28.7 ps of setup at SS: a new flop
(``start_value_0[24]``) was stitched after ``u_arbiter/u_reducer/value_1[46]``,
whose output already drove 11 loads with 16.1 fF, and the new scan input's
wire took it to 21.9 fF and 276 ps of slew, 31 ps more delay. A new flop is
now stitched only after a flop whose output has at most three loads and more
than 200 ps of setup slack (3,303 of the chains' flops), and the second run
gave 49.6 ps.

============================ ================= =================
Figure (frozen check)        r15               r18
============================ ================= =================
cells added                  125               128
cells removed                28                28
resized, moved               0, 0              0, 0
nets rerouted                32,558            353
router markers               0                 0
paths through new cells      setup +285.4 ps,  setup +294.3 ps,
                             hold +12.7 ps     hold +11.0 ps
============================ ================= =================

The 128 added cells are the change's 121 and 7 hold buffers. The ECO took 24
minutes at 4 threads, 2,530 base wires beside the new cells were left free to
move and 13 wires that ended on a gcell edge inside a pin were routed again.

Sign-off
--------

``signoff run --record`` of each level on this build (the tile's in r17):

================ =========================================== =========== ===========
Level            Verdict                                     Setup SS    Hold FF
================ =========================================== =========== ===========
``bcu_tile``     SIGNOFF PASS, 28 checks, record written     +51.1 ps    +9.8 ps
``bcu_top``      SIGNOFF PASS, 29 checks, record written     0 (latch)   +10.0 ps
``bcu_tile_rne`` SIGNOFF PASS, 29 checks, record written     +49.6 ps    +9.7 ps
``bcu_top_rne``  SIGNOFF PASS, 30 checks, record written     0 (latch)   +10.0 ps
================ =========================================== =========== ===========

At the tops the worst setup at SS and TT is a lockup latch that borrows, 0 by
the timer's account; the worst path between flops is +17.6 ps at SS
(``u_sequencer/access_address[10]`` to ``command_valid``, +34.0 ps in r15).
Cell area: tile 6,437.1 um2, the revision's tile 6,456.2 um2, top 2,606.8
um2, all under the locked goals (6,700 and 2,850 um2). Power on the
sustained workload: tile 46.64 mW, the revision's tile 46.80 mW, top with
its tiles 383.3 mW and 384.5 mW (387.0 and 388.3 mW in r15). IR drop: tile
0.48%, top 1.01%. DRC: tile 10,414 and top 115,868 markers, all of rules
that stock blocks break too.

Own scripts of the base: four-state reset PASS (RTL and netlists), scan
shift PASS (tile 4,758 flops in 8 chains, top 41,235 in 10), targets PASS (9
met; IR summed 1.49% VDD, 1.48% VSS), flat timing PASS:

====== ====== ============ ============
Mode   Corner Setup        Hold
====== ====== ============ ============
func   SS     0 (latch)    +21 ps
func   FF     +71 ps       +5 ps
shift  SS     +534 ps      +21 ps
shift  FF     +732 ps      +10 ps
====== ====== ============ ============

The revision's own scripts pass with the same figures: four-state reset
(patched RTL and netlists), scan shift (tile 4,790 flops, top 41,491),
targets (IR summed 1.50% VDD, 1.49% VSS) and flat timing (func SS 0 ps
latch / hold +21 ps, func FF +71 / +5 ps, shift SS +534 / +21 ps, shift FF
+732 / +10 ps).

After ``flow/lib/route.tcl`` gained the top's layer setting, the tile's
route stage was run again on r17's clock-tree database (8 threads, 23
minutes) and wrote a DEF byte-identical to r17's.

Not done: the release run from a clean checkout and the hand-off of release
1.1.
