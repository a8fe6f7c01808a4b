r21: release 1.2
================

One ``make release RUN=r21 THREADS=8 SIGNOFF_JOBS=6`` (``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff``) from a clean clone of
commit ``c2a9886`` with an empty build folder and an empty HOME. It rebuilt
every level to GDS, the tile's hold stage, the round-to-nearest revision's
metal-only ECO and the top's timing and repair stages included, ran the four
sign-off runs at the release bars, each revision's own scripts and the
hand-off. It took 4 hours 1 minute (19:58 to 23:59 UTC); beside it ran only
short single-threaded queries of the working build and the lock runs named
below.

Verdicts
--------

================ ============================================ =========================
Level            Verdict (``signoff run --release``)           Not applicable
================ ============================================ =========================
``bcu_tile``     SIGNOFF PASS, 28 checks, record compared     lock, frozen, antenna,
                                                              rebuilt, levels, faults
``bcu_top``      SIGNOFF PASS, 30 checks, record compared     frozen, antenna, rebuilt,
                                                              faults
``bcu_tile_rne`` SIGNOFF PASS, 29 checks, record compared     lock, antenna, rebuilt,
                                                              levels, faults
``bcu_top_rne``  SIGNOFF PASS, 31 checks, record compared     antenna, rebuilt, faults
================ ============================================ =========================

The clean clone stood in a folder of the build cache, beside no locked copy,
so the sign-off found no lock to compare in the two tile runs, which ran
first (lock not applicable). A link to the locked copy was then put beside
the clone, outside the checkout, before the tops' runs started: both tops
compared the lock (30 and 31 checks, as in r19 and r20), ``signoff lock`` in
the clone passed (54 locked files unchanged), and the tiles' lock item passed
in runs of its own (``--only lock``, folders ``build/so_bcu_tile_lock`` and
``build/so_bcu_tile_rne_lock``; a release refuses ``--only``). The two tile
sign-off runs were then made again whole at the release bars on the release
build, with the lock present, in folders of their own
(``build/so_bcu_tile_release_lock``, ``build/so_bcu_tile_rne_release_lock``):
SIGNOFF PASS at both (``bcu_tile`` 29 checks, ``bcu_tile_rne`` 30, lock
included, record compared), every figure equal to the release run's but the
RTL simulation's run time. The hand-off was gathered from the release run's
own folders.
``signoff/pending`` is empty, so ``--release`` ran with nothing pending.

Repeatability against r20
-------------------------

Every file of the tile that the release wrote equals r20's working build
byte for byte: synthesis, floorplan, placement (spare islands included),
clock tree, route and hold stages, ``6_final.odb``, ``6_final.def``, the
LEF and the SS, TT and FF views. The tile GDS differs only in the library's
and structures' dates (every other GDS record equal). The revision's tile
DEF equals r20's; its ``.odb`` file differs in bytes, its GDS only in dates.
The tile sign-off figures equal r20's in all but the RTL simulation's run
time (89 figures, 95 for the revision).

The top's synthesis, floorplan, placement, clock tree and route stage equal
r20's byte for byte. Its timing stage does not: its log equals, in every
line but times, that of the repeat of r20's timing stage made from r20's
input (record ``r20_release12_base.rst``, finding T2), and the two databases
write the same DEF (checked with ``write_def`` on each), though their
``.odb`` files differ in bytes. r20's own stage differs from both from the
second pass's detailed route on (220,426 against 220,427 um of wire, 205,523
against 205,527 vias). Of three runs of that stage at 8 threads from one
input, two agree in content. The final top has the same cells by class as
r20 (``scripts/cell_classes.tcl``: every row equal, 17,546 cells, 1,438 hold
buffers, 179 spares) and differs in wiring only: 220,504.6 against 220,503.1
um of wire, 206,507 against 206,497 vias, 113,977 against 113,971 stock DRC
markers (the sign-off's drc check passes), worst TT clock-pin slew 39.5
against 39.1 ps, shift setup 0.03 ps lower at each corner; every functional
slack, hold, IR and the power to 0.0001 mW are r20's. The spare lists of all
four levels equal r20's.

Own scripts
-----------

``make own-checks`` and ``make own-checks-rne`` inside the release run:

============================ =================================== ===================================
Script                       Base                                Revision
============================ =================================== ===================================
four-state reset             PASS (RTL; netlists, 175 s)         PASS (patched RTL; netlists, 178 s)
scan shift, tile             PASS, 8 chains, 4,862 flops, 72 s   PASS, 8 chains, 4,862 flops, 66 s
scan shift, top              PASS, 10 chains, 42,081 flops,      PASS, 10 chains, 42,081 flops,
                             4,944 cycles, 174 s                 4,944 cycles, 196 s
flat timing, func SS         0 (latch) / +30 ps hold             0 (latch) / +30 ps hold
flat timing, func FF         +56 ps / +8 ps hold                 +56 ps / +6 ps hold
flat timing, shift SS        +538 ps / +31 ps hold               +538 ps / +31 ps hold
flat timing, shift FF        +731 ps / +10 ps hold               +731 ps / +10 ps hold
flop to flop, top, func SS   PASS, +30.6 ps                      PASS, +31.5 ps
targets                      PASS, 9 met (IR summed 1.52% VDD,   PASS, 9 met (IR summed 1.53% VDD,
                             1.46% VSS)                          1.47% VSS)
============================ =================================== ===================================

Flat timing reads setup / hold as worst slack; TNS is 0 in every mode and
corner. The flop-to-flop path runs from ``u_tile7/in_ready`` to
``u_input_merge``'s ``body_count[1]`` in both revisions.

Hand-off
--------

Both folders name run r21 and commit ``c2a9886d7a51`` with a clean tree (74
files each); the clone was clean after the run (``git status --ignored``
lists only the build link). At all four levels the hand-off SDCs gave the
sign-off SDCs' slack at every port and endpoint, 48 rows of mode, corner and
check, to within 0.001 ps. The summaries are in ``r21_handoff_summaries.txt``.

Spare cells, the revision and cells by class
--------------------------------------------

Equal to r20's (record ``r20_release12_base.rst``): tile 1,144 spares (104
scan flops, 96 on the gated clock and 8 on ``clk``; 992 gates and hold
cells; 48 ties), 132.2 um2, 0.132 mW of 46.84 mW; top 179 (14 flops, 11 on
``clk`` and 3 on ``reg_clk``), 21.0 um2, 0.015 mW. The revision takes 126
spares, adds, removes, resizes and moves 0 cells and reroutes 232 nets; its
paths' setup/hold are +299.8/+42.0 ps at SS, +430.8/+24.9 at TT and
+503.7/+16.2 at FF (the tile's ECO stage repeats byte for byte in its DEF).

Worst slack by mode and corner
------------------------------

Sign-off; SS and FF are estimates, since the SRAM has only a typical view:

================ ====== ========== ========== ========== ========== ========== ==========
Level            Mode   SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
================ ====== ========== ========== ========== ========== ========== ==========
``bcu_tile``     func   +61.6 ps   +30.2 ps   +345.0 ps  +16.2 ps   +440.1 ps  +7.5 ps
``bcu_tile``     shift  +4.245 ns  +30.2 ps   +4.324 ns  +16.2 ps   +4.368 ns  +7.5 ps
``bcu_top``      func   0 (latch)  +31.3 ps   0 (latch)  +18.7 ps   +68.5 ps   +10.0 ps
``bcu_top``      shift  +537.8 ps  +31.3 ps   +664.6 ps  +18.7 ps   +731.1 ps  +10.0 ps
``bcu_tile_rne`` func   +61.5 ps   +30.0 ps   +344.7 ps  +16.1 ps   +439.9 ps  +7.5 ps
``bcu_tile_rne`` shift  +4.246 ns  +30.0 ps   +4.324 ns  +16.1 ps   +4.368 ns  +7.5 ps
``bcu_top_rne``  func   0 (latch)  +31.3 ps   0 (latch)  +18.7 ps   +68.4 ps   +10.0 ps
``bcu_top_rne``  shift  +537.8 ps  +31.3 ps   +664.6 ps  +18.7 ps   +731.1 ps  +10.0 ps
================ ====== ========== ========== ========== ========== ========== ==========

At both tops the worst functional setup slack at SS and TT is a scan lockup
latch that borrows (``scan_lockup_3_7``, 163.2 ps borrowed at SS); it is 0
by the timer's account of borrowing, and TNS is 0.

Stage times
-----------

At 8 threads, the stages side by side as ``make`` starts them:

=========================================== ========= =========
Stage                                       r21 (min) r19 (min)
=========================================== ========= =========
tile placement                              5.3       3.7
tile clock tree                             2.0       1.6
tile route                                  21.3      19.1
tile hold stage                             26.7      26.3
tile final, GDS, views                      6.0       6.5
tile ECO of the revision (route included)   16.2      21.1
top placement                               3.5       5.7
top clock tree                              3.2       2.8
top route                                   20.2      26.3
top timing stage                            65.2      73.5
top repair stage                            22.7      25.2
top final and GDS                           1.7       1.5
=========================================== ========= =========

The top's chain (tile route and hold stage, top route, timing and repair
stages, sign-off) sets the length of the release run.
