r15: release 1.0
================

One ``make release`` (``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff``) from a clean clone of commit ``4c3ca5a`` with an empty build
folder, ``THREADS=8``, ``SIGNOFF_JOBS=6``. It rebuilt every level to GDS, the
tile's round-to-nearest ECO and the top's timing stage included, ran the four
sign-off runs at the release bars, each revision's own scripts and the
hand-off. It took 5 hours 25 minutes (06:51 to 12:16 UTC); part of that time
a CI check of the same commit shared the machine.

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

``signoff/pending`` is empty, so ``--release`` ran with nothing pending. The
kit has no antenna rules; no view is committed for ``[[rebuilt]]``; the tiles
are the levels' hardened blocks only at the top (``levels`` passes there);
no ``[[fault]]`` is listed.

Own scripts
-----------

============================ =================================== ===================================
Script                       Base                                Revision
============================ =================================== ===================================
four-state reset             PASS (RTL; netlists, 256 s)         PASS (patched RTL; netlists, 220 s)
scan shift, tile             PASS, 8 chains, 4,758 flops, 97 s   PASS, 8 chains, 4,790 flops, 86 s
scan shift, top              PASS, 10 chains, 41,235 flops,      PASS, 10 chains, 41,491 flops,
                             4,840 cycles, 272 s                 4,872 cycles, 243 s
flat timing func SS          0 (latch) / hold +33 ps             0 (latch) / hold +31 ps
flat timing func FF          +78 / +8 ps                         +79 / +7 ps
flat timing shift SS         +506 / +38 ps                       +506 / +38 ps
flat timing shift FF         +703 / +11 ps                       +703 / +12 ps
targets                      PASS, 9 met (IR summed 1.51% VDD,   PASS, 9 met (IR summed 1.53% VDD,
                             1.49% VSS)                          1.51% VSS)
============================ =================================== ===================================

Flat timing reads setup / hold as worst slack; TNS is 0 in every mode and
corner.

Round-to-nearest ECO
--------------------

``flow/bcu_tile/eco.tcl`` on the rebuilt base tile: 125 cells added (121 of
the change and 4 hold buffers), 28 tie cells removed, 0 resized, 0 moved, 153
of the 200 allowed; the frozen check counts the same 153 (``eco_cells``).
Paths through the new cells after routing: setup 285.4 ps, hold 12.7 ps at
FF. The revision's top is the base top's routed database with the revised
tile's GDS and views (0 cells changed).

Worst slack by mode and corner (sign-off; SS and FF are estimates, since
the SRAM has only a typical view):

================ ====== ========== ========== ========== ==========
Level            Mode   SS setup   SS hold    FF setup   FF hold
================ ====== ========== ========== ========== ==========
``bcu_tile``     func   +60.7 ps   +42.7 ps   +374.7 ps  +13.9 ps
``bcu_tile``     shift  +4.190 ns  +42.7 ps   +4.338 ns  +13.9 ps
``bcu_top``      func   0 (latch)  +37.8 ps   +90.6 ps   +11.3 ps
``bcu_top``      shift  +506.2 ps  +37.8 ps   +702.6 ps  +11.3 ps
``bcu_tile_rne`` func   +51.6 ps   +35.3 ps   +362.1 ps  +12.7 ps
``bcu_tile_rne`` shift  +4.190 ns  +35.3 ps   +4.337 ns  +12.7 ps
``bcu_top_rne``  func   0 (latch)  +37.8 ps   +91.7 ps   +11.5 ps
``bcu_top_rne``  shift  +506.2 ps  +37.8 ps   +702.6 ps  +11.5 ps
================ ====== ========== ========== ========== ==========

At both tops the worst setup slack at SS is a lockup latch that borrows; it
is 0 by the timer's account of borrowing, and TNS is 0. The four summaries
with TT and the IR drop are in ``r15_handoff_summaries.txt``.

Repeatability
-------------

The rebuilt DEFs of ``bcu_tile``, ``bcu_tile_rne`` and the top's timing
stage equal those of the runs r12 and r14 byte for byte. Of the 62 files of
each hand-off folder, all but these are byte-identical to those of the
earlier gathering: the GDS and SPEF files (their headers carry the date), the
tops' OpenROAD databases (same DEF) and the revised tile's summary, whose
verdict line now counts ``record`` (30 checks; r14 wrote the record and so
counted 29).

Stage times
-----------

With at most two flow stages and two sign-off runs side by side:

=========================================== ========
Stage                                       Minutes
=========================================== ========
tile placement                              7.4
tile route                                  35.3
tile ECO of the revision (route included)   31.9
top placement                               5.1
top clock tree                              4.4
top route                                   53.6
top timing stage                            113.7
views, per level (three corners)            6
sign-off, tile (base, revision)             28, 37
sign-off, top (two revisions side by side)  about 45
own scripts, per revision                   about 25
=========================================== ========

The top's chain (tile route, top route, timing stage, sign-off) sets the
length of the release run.
