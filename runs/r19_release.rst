r19: release 1.1
================

One ``make release RUN=r19`` (``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff``) from a clean clone of commit ``ef6cb5d`` with an empty
build folder, ``THREADS=8``, ``SIGNOFF_JOBS=6``. It rebuilt every level to
GDS, the tile's hold stage, the round-to-nearest ECO and the top's timing and
repair stages included, ran the four sign-off runs at the release bars, each
revision's own scripts and the hand-off. It took 4 hours 40 minutes (00:11 to 04:51 UTC);
for 12 minutes of the tile's hold stage a CI check of the same
commit (``.ci/run`` on a clean clone, empty HOME, passed in 11 min 56 s)
shared the machine.

Verdicts
--------

================ ============================================ =========================
Level            Verdict (``signoff run --release``)           Not applicable
================ ============================================ =========================
``bcu_tile``     SIGNOFF PASS, 29 checks, record compared     frozen, antenna, rebuilt,
                                                              levels, faults
``bcu_top``      SIGNOFF PASS, 30 checks, record compared     frozen, antenna, rebuilt,
                                                              faults
``bcu_tile_rne`` SIGNOFF PASS, 30 checks, record compared     antenna, rebuilt, levels,
                                                              faults
``bcu_top_rne``  SIGNOFF PASS, 31 checks, record compared     antenna, rebuilt, faults
================ ============================================ =========================

``signoff/pending`` is empty, so ``--release`` ran with nothing pending.
``record`` compared each level's figures with those that r17 and r18 wrote
into ``runs/signoff.csv``.

Repeatability
-------------

Every database that the release run wrote up to the tile's final stage
equals that of the working build of r17 byte for byte (placement, clock
tree, route and hold stages, ``6_final.odb`` and ``6_final.def``), and the
revision's tile DEF equals r18's. The top's placement, clock tree and
route stage equal r18's byte for byte too. Its timing stage does not: the
detailed route after the first pass's 336 hold buffers reported the same
marker counts as r18's in every iteration, but from its first optimization
iteration on it ended with 1 um more wire and 12 more vias. The stage's last
pass then added 10 hold buffers where r18's added 9, and the repair stage
11 where r18's added 12, so that the final top has the same 17,394 cells
and 1,422 hold buffers as r18 and a DEF that differs from r18's. The
router's result here depends on more than its input and thread count;
its figures moved by at most 0.1 ps of slack (hold at FF +10.1 ps in the
repair stage's last report against +10.0 ps).

Own scripts
-----------

============================ =================================== ===================================
Script                       Base                                Revision
============================ =================================== ===================================
four-state reset             PASS (RTL; netlists, 208 s)         PASS (patched RTL; netlists, 204 s)
scan shift, tile             PASS, 8 chains, 4,758 flops, 83 s   PASS, 8 chains, 4,790 flops, 78 s
scan shift, top              PASS, 10 chains, 41,235 flops,      PASS, 10 chains, 41,491 flops,
                             4,840 cycles, 212 s                 4,872 cycles, 211 s
flat timing func SS          0 (latch) / hold +21.1 ps           0 (latch) / hold +21.1 ps
flat timing func FF          +70.7 / +5.3 ps                     +70.6 / +5.5 ps
flat timing shift SS         +534.2 / +21.1 ps                   +534.2 / +21.1 ps
flat timing shift FF         +732.3 / +10.1 ps                   +732.3 / +10.1 ps
targets                      PASS, 9 met (IR summed 1.49% VDD,   PASS, 9 met (IR summed 1.50% VDD,
                             1.48% VSS)                          1.49% VSS)
============================ =================================== ===================================

Flat timing reads setup / hold as worst slack; TNS is 0 in every mode and
corner.

Hand-off
--------

The hand-off that ``make release`` gathered named run r19 and commit
``ef6cb5d``, but a tree ``modified (1 paths)``: the top's timing stage had
written a congestion report of its incremental global route into the
checkout's root, under a file name of one control character (``\004``; the
same happened in r18). The script gave that incremental route no report
file, and the router wrote one under that name. The file was
deleted and ``make handoff RUN=r19`` run again in the same checkout, which
rebuilds nothing and reads the same databases and sign-off runs; both
folders then named ``ef6cb5d`` and a clean tree, with run r19 (72 files
each). At all four levels the hand-off SDCs gave the sign-off SDCs' slack at
every port and endpoint to within 0.001 ps, and the copy with one output
delay raised by 1 ps failed the comparison, as it must. The summaries are in
``r19_handoff_summaries.txt``. The timing
stage now names that report (``flow/lib/timing_eco.tcl``, after this run).

Cells by class
--------------

``scripts/cell_classes.tcl`` on the final databases, against release 1.0:

================================ ============ ============ ============ ============
Cells by class (cell_classes)    tile r15     tile r19     top r15      top r19
================================ ============ ============ ============ ============
logic from synthesis             44,344       44,344       12,531       12,531
clock tree                       1,114        1,114        719          699
hold buffers                     6,320        355          7,170        1,422
  on scan paths only             5,356        213          2,604        135
  on scan and functional paths   627          0            1,783        1
  on functional paths only       337          142          2,783        1,286
slew and design repair           1,134        1,134        2,000        2,031
setup repair                     --           --           28           13
port buffers, ties, latches      259          259          698          698
standard cells                   53,171       47,206       23,146       17,394
================================ ============ ============ ============ ============

The tile's classes equal r17's and the top's r18's. The revision's tile
adds the change's 32 flops and 89 gates (listed as unmatched, since they
come from the ECO rather than from synthesis) and 7 hold buffers (362), and
loses 28 tie cells (47,306 cells).

Figures beside release 1.0
--------------------------

==================================== ================== ==================
Figure                               1.0 (r15)          1.1 (r19)
==================================== ================== ==================
cell area, tile                      6,876.9 um2        6,437.1 um2
cell area, revision's tile           6,895.8 um2        6,456.2 um2
cell area, top                       3,051.7 um2        2,606.8 um2
power (sustained workload), tile     47.07 mW           46.64 mW
power, top with its tiles            387.0 mW           383.3 mW
power, revision's top                388.3 mW           384.5 mW
wire length, tile / top              198.8 / 223.5 mm    195.6 / 222.5 mm
top global route                     74 extra           43 extra
                                     iterations, no     iterations, no
                                     overflow           overflow
top clock insertion at SS            414 to 723 ps      396 to 704 ps
IR drop, tile / top (VDD)            0.49% / 1.02%      0.48% / 1.01%
port skew / clock slew, top (TT)     17.9 / 39.9 ps     16.7 / 38.4 ps
==================================== ================== ==================

Round-to-nearest ECO
--------------------

``flow/bcu_tile/eco.tcl`` on the rebuilt base tile (4 threads): 128 cells
added (121 of the change and 7 hold buffers), 28 tie cells removed, 0
resized, 0 moved, 156 of the 200 allowed; 353 nets rerouted (goal 1,000;
32,558 in r15, which cleared every wire of the tile, clock nets included), 0
router markers. Paths through the new cells after routing: setup +294.3
ps, hold +11.0 ps at FF. The ECO fixed 43,967 base wires for the router,
kept 2,530 beside the new cells movable and cleared 13 that ended on a gcell
edge inside a pin; 261 nets changed. The revision's top is the base top's
routed database with the revised tile's GDS and views (0 cells changed, 0
nets rerouted).

Worst slack by mode and corner
------------------------------

Sign-off; SS and FF are estimates, since the SRAM has only a typical view:

================ ====== ========== ========== ========== ========== ========== ==========
Level            Mode   SS setup   SS hold    TT setup   TT hold    FF setup   FF hold
================ ====== ========== ========== ========== ========== ========== ==========
``bcu_tile``     func   +51.1 ps   +36.8 ps   +305.7 ps  +20.7 ps   +369.5 ps  +9.8 ps
``bcu_tile``     shift  +4.207 ns  +36.8 ps   +4.299 ns  +20.7 ps   +4.348 ns  +9.8 ps
``bcu_top``      func   0 (latch)  +21.1 ps   0 (latch)  +14.7 ps   +83.0 ps   +10.1 ps
``bcu_top``      shift  +534.2 ps  +21.1 ps   +664.3 ps  +14.7 ps   +732.3 ps  +10.1 ps
``bcu_tile_rne`` func   +49.6 ps   +33.1 ps   +304.7 ps  +19.0 ps   +369.5 ps  +9.7 ps
``bcu_tile_rne`` shift  +4.208 ns  +33.1 ps   +4.300 ns  +19.0 ps   +4.348 ns  +9.7 ps
``bcu_top_rne``  func   0 (latch)  +21.1 ps   0 (latch)  +14.7 ps   +82.9 ps   +10.1 ps
``bcu_top_rne``  shift  +534.2 ps  +21.1 ps   +664.3 ps  +14.7 ps   +732.3 ps  +10.1 ps
================ ====== ========== ========== ========== ========== ========== ==========

At both tops the worst functional setup slack at SS and TT is a scan lockup
latch that borrows; it is 0 by the timer's account of borrowing, and TNS is
0. The worst path between flops at SS is ``u_sequencer/access_address[10]``
to ``command_valid``, +17.3 ps (+17.6 ps in r18, +34.0 ps in r15); at TT and
FF it is the path from ``u_core_reset_sync`` to ``sp_ready`` (+168.2 and
+240.0 ps). The hand-off summaries in ``r19_handoff_summaries.txt`` name the
worst path of every mode and corner.

Stage times
-----------

At 8 threads (the ECO at 4), with the revision's tile, the top and the
sign-off runs side by side as ``make`` starts them:

=========================================== ========= =========
Stage                                       r19 (min) r15 (min)
=========================================== ========= =========
tile placement                              3.7       7.4
tile clock tree                             1.6       --
tile route                                  19.1      35.3
tile hold stage (new)                       26.3      --
tile final, GDS, views                      6.5       --
tile ECO of the revision (route included)   21.1      31.9
top placement                               5.7       5.1
top clock tree                              2.8       4.4
top route                                   26.3      53.6
top timing stage                            73.5      113.7
top repair stage (new)                      25.2      --
top final and GDS                           1.5       --
=========================================== ========= =========

The stages ran side by side with sign-off runs and the CI check, so their
times are longer than the same stages alone in r17 and r18 (tile route 17
min, hold stage 21 min, top route 17 min, timing stage 55 min, repair stage
27 min). The top's chain (tile route and hold stage, top route, timing and
repair stages, sign-off) sets the length of the release run.
