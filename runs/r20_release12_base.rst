r20: the 1.2 base with spare cells, and the revision in metal only
==================================================================

The first build of release 1.2 in the working build folder, ``THREADS=8``
for every stage, sign-off runs at ``-j 6`` or ``-j 8``: the tile with spare
cells (flow of commit ``6fff872``; the tile's stages are unchanged in
content by ``da7df41``, whose scan ordering left them byte-identical), the
top with its spare cells, its chains ordered by clock leaf and the settled
leaf balance (``da7df41``), the round-to-nearest tile as a metal-only change
on spare cells (``e3aa4ec``), and the revision's top. It is not a release
run: the levels were built in several ``make`` calls in one build folder,
and the release run from a clean checkout is still to be made.

Verdicts
--------

================ ============================================ ======================
Level            Verdict (``signoff run``, full, not release) Folder
================ ============================================ ======================
``bcu_tile``     SIGNOFF PASS, 29 checks                      ``build/so_tile_full``
``bcu_top``      SIGNOFF PASS, 30 checks                      ``build/so_top_full``
``bcu_tile_rne`` SIGNOFF PASS, 30 checks                      ``build/so_tile_rne_full``
``bcu_top_rne``  SIGNOFF PASS, 31 checks                      ``build/so_top_rne_full``
================ ============================================ ======================

The first full run of each tile failed only its ``record`` check, on the
figures that the spare cells and the metal-only change were meant to move:
the tile's cell area (6,573.4 um2, recorded 6,437.1 from r17) and the
revision's ``eco_cells`` (0, recorded 156 from r18). Both were recorded again
(``signoff run --only placement,record --record`` for the tile,
``--only placement,frozen,goals --record`` for the revision) and the full
runs repeated; the top's first run failed ``levels`` because the tile's
report then said FAIL, and passed once the tile's run did.

Spare cells
-----------

``flow/lib/spares.tcl`` with each level's ``spares.tcl`` places them at the
floorplan as FIRM instances, before global placement:

=============================== ================= =================
Figure                          ``bcu_tile``      ``bcu_top``
=============================== ================= =================
spare cells                     1,144             179
of which scan flops             104 (96 on the    14 (11 on clk,
                                gated clock, 8    3 on reg_clk)
                                on clk)
gates and hold cells            992, 14 kinds     154, 14 kinds
tie cells                       48                11
area                            132.2 um2         21.0 um2
power (sustained workload)      0.132 mW of       0.015 mW of
                                37.84 mW of the   10.03 mW of the
                                tile's cells      top's own cells
=============================== ================= =================

Counts and area are from ``scripts/cell_classes.tcl``, clock roots and
power from ``scripts/spare_list.py`` with the sign-off's
``power/instances.tsv``. The tile's 16 change islands hold twice the change's
mapping by kind (``flow/bcu_tile/change_kit.tsv``); 32 grid islands hold
one of each kind and a gated-clock flop.

What they cost, against release 1.1 (r19): the tile's cell area grew by
136.3 um2 (6,437.1 to 6,573.4; the spares are 132.2 of it) and the top's by
27.6 um2 (2,606.8 to 2,634.4, sign-off); tile setup at SS +61.6 ps (+51.1 in
r19; the placed tile read 77.1 against 81.2 ps), hold at FF +7.5 ps (+9.8),
tile power 46.84 mW (46.64), top with tiles 384.75 mW (383.3). The tile's
hold buffers are 377 (355), 22 more.

The floorplan check (``flow/lib/check_targets.tcl``, ``check_spares``, run by
``make test``) passes on both levels; on a copy of the tile's floorplan with
island read0 moved 4 um into bank 0's pin channel it failed, naming the
island's tie and flops in the channel of ``u_bank_0/u_ram``.

How the sign-off treats them was found on a placed tile with spares before
the base was rebuilt (``--only structure,equiv,rtl``): all three passed with
no entry for the spare cells or spare flops, which the RTL lacks.

Round-to-nearest tile, metal-only
---------------------------------

``flow/bcu_tile/eco.tcl`` on the routed base tile (8 threads, 19 minutes
beside two sign-off runs):

- the change mapped onto the kit: 126 gates and flops (32 flop, 36 ao22, 35
  inv, 9 nor2, 4 and2, 4 or2, 2 nand2, 2 buf4, 1 oa21, 1 xor2), each on a free
  spare of its kind and, for a flop, on the gated clock; the choice settled
  after 5 rounds;
- spares used against those free: flop 32 of 96, ao22 36 of 104, inv 35 of
  128, nor2 9 of 102, and2 4 of 70, or2 4 of 40, nand2 2 of 98, buf4 2 of 42,
  oa21 1 of 62, xor2 1 of 42, and no ao21, oa22, inv4, buf or hold cell;
- the longest connection from a used spare to a load: 64.7 um, from
  ``spare_control2_inv_1/Y`` to ``u_lane_0/_2076_/B`` (net
  ``rne_start_value_9``, 73.9 um of wire);
- the 28 tie cells that held lane 0's start value stay in place, each on a
  net of its own with no load; the scan chains keep 607 or 608 flops each;
- 199 nets changed; 45,759 base wires fixed for the router, 965 kept movable
  beside the spares taken, 12 cleared for ending on a gcell edge in a pin;
  0 router markers, no clock net rerouted;
- paths through the change, extracted: setup +299.8 ps and hold +42.0 ps at
  SS, +430.8 and +24.9 ps at TT, +503.7 and +16.2 ps at FF, so no spare hold
  cell was needed.

The sign-off's frozen check against the routed base (``build/so_tile_rne_full``):
ports, pins, pin order, outline, clock tree, placement and base layers
unchanged, and the layers that the configuration keeps; cells added,
removed, resized and moved 0 (goal 0); 232 nets rerouted (goal 1,000). The
revision's top: every layer of its own unchanged, 0 cells, 0 nets rerouted.
Power of the revision's tile 46.94 mW, of its top with tiles 385.52 mW. With every
layer listed in a scratch copy of the configuration, V0, V6 to V9, M7 to M9
and the pad layer had no change and M1 to M6 and V1 to V5 had changes (217,
231, 225, 156, 68 and 31 nets on M1 to M6); the configuration now keeps the
unchanged layers.

The first full build of the change left its 28 idle tie cells with no pin on
any net. The frozen check then counted them removed (``cells_removed`` 28)
while ``base_layers`` passed, since a cell on no net drops out of the
netlist. The ECO now puts each idle tie's net back after routing, with the
tie alone on it and no wire: ``cells_removed`` 0, the layout unchanged.

Top
---

Placement 14,845 cells, SS +5.4 ps; the clock tree stage ordered chains 8 and
9 by clock leaf (2,446 hops between leaves before, 263 after, 4 idle buffers
removed). The route stage's global route converged after 23 extra iterations
with no overflow (43 in r18 and r19). The timing stage's leaf balance added
21 delay stages in pass 2 and none in passes 3 and 4, to a fixed target of
659.5 ps:

========================= ====================== ======================
Leaf arrivals at SS       before (pass 2)        after (pass 3)
========================= ====================== ======================
25 leaves                 605.7 to 659.5 ps      648.4 to 690.2 ps
========================= ====================== ======================

The two leaves of ``clk_tile_trunk_4_6`` and ``_4_7`` took two stages each
and came out 75 ps later, where the balance counted 25 ps a stage plus 7; so
the latest leaf rose from 659.5 to 690.2 ps, and no stage was added after.
The final report reads the routed insertion at SS as 362.9 to 674.1 ps for
``clk`` and 90.7 to 111.9 ps for ``reg_clk``.

The flow's last report of each stage against the sign-off on the same
database (``signoff run --only slack`` on the timing and repair stages'
databases in scratch copies; ``build/so_top_full`` for the final). The flow
times both modes with one SDC in which ``scan_en`` is free and bounded, so
its figure stands against the worse of the sign-off's two modes:

============== ====== ================ ================ ================ ================
Stage          Corner setup, flow      setup, sign-off  hold, flow       hold, sign-off
============== ====== ================ ================ ================ ================
timing         SS     0.0 ps           0.0 (func)       +31.3 ps         +31.3 (both)
timing         FF     +68.5 ps         +68.5 (func)     +5.3 ps          +5.9 (both)
repair         SS     0.0              0.0              +31.3            +31.3
repair         FF     +68.5            +68.5            +10.2            +10.0
final          SS     0.0              0.0              +31.3            +31.3
final          FF     +68.5            +68.5            +9.1             +10.0
============== ====== ================ ================ ================ ================

Every figure agrees to within 1 ps. The shift mode's setup (+537.9 ps at SS,
+731.1 at FF in the sign-off's final run) lies above the functional one in
every case.

The timing stage, run through whole with its congestion report named
(``b14635c``), left no congestion to report and wrote no file into the
checkout's root.

The timing stage was run a second time from the same ``5_route.odb`` at 8
threads in a scratch folder, with the CI check of ``d820d0b`` beside it for
its first 20 minutes. Its log equals r20's, timing and memory lines aside,
up to the second pass's detailed route: both report the same marker counts
(6,379, then 359) and 220,895 um after the 0th iteration, then 220,426
against 220,427 um of wire and 205,523 against 205,527 vias after the 1st.
That is where r18 and r19 first differed too (their second pass's detailed
route, from identical input at 8 threads, with the scripts and extraction
repeating). The detailed router at 8 threads, on a database that already
holds the first pass's routes, is the named cause; the stage is not
repeatable at its pinned thread count. Routing single-threaded (1.3 to 2
CPU hours a pass) was not tried.
The second run then added the same delay stages (21, 0, 0) and hold buffers
(376, 114, 46) as r20's, and its last report reads the same to 0.1 ps
(setup SS 0.0, FF +68.5; hold SS +31.3, FF +5.3 ps) and the same cell count
and area, but its database differs from r20's.

Cells by class
--------------

``scripts/cell_classes.tcl`` on the final databases:

================================ ============ ============ ============ ============
Cells by class (cell_classes)    tile r19     tile r20     top r19      top r20
================================ ============ ============ ============ ============
logic from synthesis             44,344       44,344       12,531       12,531
clock tree                       1,114        1,102        699          663
hold buffers                     355          377          1,422        1,438
  on scan paths only             213          206          135          22
  on scan and functional paths   0            6            1            0
  on functional paths only       142          165          1,286        1,416
slew and design repair           1,134        1,152        2,031        2,007
setup repair                     --           --           13           30
spare cells                      --           1,144        --           179
port buffers, ties, latches      259          259          698          698
standard cells                   47,206       48,378       17,394       17,546
================================ ============ ============ ============ ============

The revision's tile has the same classes as the base, with 126 of its 1,144
spare cells in use.

Worst slack by mode and corner
------------------------------

Sign-off; SS and FF are estimates, since the SRAM has only a typical view.
The tops' shift rows first stood here as +714.8, +809.5 and +860.2 ps, which
are not the figures of the sign-off runs' reports; they are corrected to
``setup_slack_shift_*`` of ``build/so_top_full`` and ``build/so_top_rne_full``
(the flat timing's shift figures, +538 and +731 ps, agree):

================ ====== ========== ========== ========== ========== ========== ==========
Level            Mode   SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
================ ====== ========== ========== ========== ========== ========== ==========
``bcu_tile``     func   +61.6 ps   +30.2 ps   +345.0 ps  +16.2 ps   +440.1 ps  +7.5 ps
``bcu_tile``     shift  +4.245 ns  +30.2 ps   +4.324 ns  +16.2 ps   +4.368 ns  +7.5 ps
``bcu_top``      func   0 (latch)  +31.3 ps   0 (latch)  +18.7 ps   +68.5 ps   +10.0 ps
``bcu_top``      shift  +537.9 ps  +31.3 ps   +664.7 ps  +18.7 ps   +731.1 ps  +10.0 ps
``bcu_tile_rne`` func   +61.5 ps   +30.0 ps   +344.7 ps  +16.1 ps   +439.9 ps  +7.5 ps
``bcu_tile_rne`` shift  +4.246 ns  +30.0 ps   +4.324 ns  +16.1 ps   +4.368 ns  +7.5 ps
``bcu_top_rne``  func   0 (latch)  +31.3 ps   0 (latch)  +18.7 ps   +68.4 ps   +10.0 ps
``bcu_top_rne``  shift  +537.9 ps  +31.3 ps   +664.7 ps  +18.7 ps   +731.1 ps  +10.0 ps
================ ====== ========== ========== ========== ========== ========== ==========

Own scripts
-----------

``make own-checks`` and ``make own-checks-rne`` on the r20 sign-off runs:

============================ =================================== ===================================
Script                       Base                                Revision
============================ =================================== ===================================
four-state reset             PASS (RTL; netlists, 221 s)         PASS (patched RTL; netlists, 181 s)
scan shift, tile             PASS, 8 chains, 4,862 flops, 78 s   PASS, 8 chains, 4,862 flops, 60 s
scan shift, top              PASS, 10 chains, 42,081 flops,      PASS, 10 chains, 42,081 flops,
                             4,944 cycles, 229 s                 4,944 cycles, 192 s
flat timing, func SS         0 (latch) / +30 ps hold             0 (latch) / +30 ps hold
flat timing, func FF         +56 ps / +8 ps hold                 +56 ps / +6 ps hold
flat timing, shift SS        +538 ps / +31 ps hold               +538 ps / +31 ps hold
flat timing, shift FF        +731 ps / +10 ps hold               +731 ps / +10 ps hold
flop to flop, top, func SS   PASS, +30.6 ps (path below)         PASS, +31.5 ps, same path
targets                      PASS, 9 met, 2 left to the          PASS, 9 met
                             sign-off's clocks check
============================ =================================== ===================================

The top's worst path between edge-triggered registers runs from
``u_tile7/in_ready`` to ``u_input_merge``'s ``body_count[1]``. The scan
shift counts include the spare flops (104 a tile, 14 at the top),
so the revision's chains are the base's. ``scripts/flop_to_flop.tcl`` (new)
was seen to fail (-39.4 ps) on the base top's run with 100 ps of setup
uncertainty added in a scratch SDC.

The tile's worst clock-pin slew at TT is 34.4 ps (22.8 ps in r19), at the
tile control's ``bank_write_data`` registers, within the limit of 60 ps. A
one-off OpenROAD query of this run's tile databases (clock tree stage and
sign-off layout) with the sign-off's TT parasitics, against r19's, placed
the cause in the clock tree stage: the leaf buffer of
``clknet_2_0__leaf_clk_regs`` (BUFx12f, 19 sinks) stands at (29.4, 124.7) um,
14.8 um from its sinks' centroid (3.9 um in r19, 12 sinks); its wire is 35 um
(M2 12.9, M3 19.9, M4 2.3 um), the buffer's output slew 16.4 ps, and the
farthest sink's wire delay 10.3 ps (4.2 ps in r19). No spare cell lies in the
10 x 10 um window round the sinks, which is 42% full (69% in r19), so the
islands did not push the buffer away; the tree builder chose the place.

Stage times
-----------

At 8 threads, with other runs beside them:

=========================================== ========= =========
Stage                                       r20 (min) r19 (min)
=========================================== ========= =========
tile placement                              7.7       3.7
tile clock tree                             2.1       1.6
tile route                                  21.6      19.1
tile hold stage                             30.5      26.3
tile ECO of the revision (route included)   18.9      21.1
top placement                               4.6       5.7
top clock tree                              4.4       2.8
top route                                   26.4      26.3
top timing stage                            76.8      73.5
top repair stage                            31.9      25.2
top final and GDS                           2.7       1.5
=========================================== ========= =========
