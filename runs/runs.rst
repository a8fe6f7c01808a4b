Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty; hold is at the
fast corner. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - tile
     - synthesis
     - +327 (no wires)
     - 0
     - --
     - --
     - --
     - 5,992
     - `r01_first_synthesis.rst`
   * - r01
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,960
     - `r01_first_synthesis.rst`
   * - r02
     - tile
     - placement
     - +101.8
     - 0
     - not repaired
     - none
     - --
     - 6,292
     - `r02_tile_slew.rst`
   * - r03
     - tile
     - placement, global route estimate
     - +81.2 (+43.3 with route parasitics)
     - 0
     - -8.4 (ideal clocks)
     - none
     - --
     - 6,294
     - `r03_placement.rst`
   * - r03
     - top
     - placement, global route estimate
     - +15.7 (+19.3 with route parasitics)
     - 0
     - -9.9 (ideal clocks)
     - none
     - --
     - 2,315
     - `r03_placement.rst`
   * - r04
     - tile
     - routed, GDS, sign-off (layout, timing, decks)
     - +62.7
     - 0
     - -0.3 (FF)
     - none
     - 0
     - 6,445
     - `r04_tile_first_signoff.rst`
   * - r05
     - tile
     - routed, GDS, sign-off in progress
     - +58.9
     - 0
     - +9.1 (FF)
     - none
     - 0 (router)
     - 6,445 (r04)
     - `r05_tile_signoff.rst`
   * - r06
     - top
     - routed, GDS, sign-off stopped before drc and mutants
     - -63.3
     - -748
     - +10.9 (FF)
     - none
     - 0 (router)
     - 3,325
     - `r06_top_first_route.rst`
   * - r07
     - tile
     - routed, GDS, whole sign-off (27 checks pass, figures recorded)
     - +60.7
     - 0
     - +14.0 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 6,877
     - `r07_tile_rebuild.rst`
   * - r08
     - top
     - routed, timing stage, GDS, whole sign-off
     - -85.1
     - -551
     - +11.1 (FF, sign-off)
     - none
     - 0 (router)
     - 3,367
     - `r08_top_rebuild.rst`
   * - r09
     - top
     - rebuilt from floorplan, timing stage with leaf balance, GDS, whole sign-off (23 checks pass)
     - -1.1 (sign-off)
     - -1.1
     - +19.4 (FF, flow)
     - none
     - 0 (router), DRC failed (patches lost)
     - 3,377
     - `r09_top_clock_leaves.rst`
   * - r10
     - top
     - timing stage again, GDS, whole sign-off (26 checks pass)
     - 0 (sign-off)
     - 0
     - +19.2 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 3,376
     - `r10_top_timing_stage.rst`
   * - r11
     - top
     - timing stage with split crossings and tile margin, GDS, whole sign-off: SIGNOFF PASS (29 checks)
     - 0 (sign-off); flat -27.3
     - 0
     - +16.1 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 3,382
     - `r11_top_crossings_and_tile_margin.rst`
   * - r12
     - both
     - tile views with derates and slew; top rebuilt from synthesis, timing stage, GDS; one make signoff: SIGNOFF PASS at both levels (29 and 30 checks)
     - 0 (sign-off, latch); flat 0, TNS 0
     - 0
     - +11.3 (FF, sign-off)
     - none (route stage after 100 iterations)
     - 0 (router and deck)
     - 3,052
     - `r12_tile_views.rst`
   * - r13
     - tile_rne
     - ECO on the routed tile (121 added, 28 removed), full reroute, GDS, views, whole sign-off: 29 checks pass, record not yet written
     - +40.6 (sign-off)
     - 0
     - +4.7 (FF, sign-off)
     - none
     - 0 (router and deck)
     - --
     - `r13_tile_rne_eco.rst`
   * - r14
     - tile_rne
     - ECO again with a 12 ps hold margin (125 added, 28 removed, 153 of 200), full reroute, GDS, views, whole sign-off with record: SIGNOFF PASS (29 checks)
     - +51.6 (sign-off)
     - 0
     - +12.7 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 6,896
     - `r14_revision_signoff.rst`
   * - r14
     - top_rne
     - base top's database with the revised tile's GDS and views; whole sign-off: SIGNOFF PASS (31 checks, record compared) after the frozen check started from the base's DEF
     - 0 (sign-off, latch); flat 0, TNS 0
     - 0
     - +11.5 (FF, sign-off); flat +6.8
     - none
     - 0 (router and deck)
     - 3,052
     - `r14_revision_signoff.rst`
   * - r15
     - tile
     - release 1.0 (``make release`` from a clean clone of ``4c3ca5a``): rebuilt to GDS, DEF equal to r07/r12; SIGNOFF PASS (29 checks, record compared, ``--release``)
     - +60.7 (sign-off)
     - 0
     - +13.9 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 6,877
     - `r15_release.rst`
   * - r15
     - top
     - release 1.0: rebuilt through the timing stage, DEF equal to r12; SIGNOFF PASS (30 checks, record compared, ``--release``); own scripts pass
     - 0 (sign-off, latch); flat 0, TNS 0
     - 0
     - +11.3 (FF, sign-off); flat +8
     - none
     - 0 (router and deck)
     - 3,052
     - `r15_release.rst`
   * - r15
     - tile_rne
     - release 1.0: ECO again (125 added, 28 removed, 153 of 200), DEF equal to r14; SIGNOFF PASS (30 checks, record compared, ``--release``)
     - +51.6 (sign-off)
     - 0
     - +12.7 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 6,896
     - `r15_release.rst`
   * - r15
     - top_rne
     - release 1.0: base top's database with the revised tile; SIGNOFF PASS (31 checks, record compared, ``--release``); own scripts pass
     - 0 (sign-off, latch); flat 0, TNS 0
     - 0
     - +11.5 (FF, sign-off); flat +7
     - none
     - 0 (router and deck)
     - 3,052
     - `r15_release.rst`
   * - r16
     - tile, top
     - measurement on r15's routed databases: hold slack without each hold buffer tree, placement estimate against extraction; trials of hold buffer cells and chain order on the placed tile
     - --
     - --
     - --
     - --
     - --
     - --
     - `r16_hold_measurement.rst`
   * - r17
     - tile
     - rebuilt with chains by clock leaf, hold at 14 ps before routing and 8 ps after on extracted wires (HB1xp67): 355 hold buffers; SIGNOFF PASS (28 checks, record written)
     - +51.1 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 6,437
     - `r17_tile_hold_rebuild.rst`
   * - r17
     - top
     - route stage with no hold margin (204 hold buffers): global route stopped after 94 iterations, 16 gcells one track over in the north band
     - --
     - --
     - --
     - 16 gcells
     - --
     - --
     - `r18_top_and_revision.rst`
   * - r18
     - tile_rne
     - ECO routing only its own nets on the r17 tile: 128 added, 28 removed (156 of 200), 353 nets rerouted; SIGNOFF PASS (29 checks, record written)
     - +49.6 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 6,456
     - `r18_top_and_revision.rst`
   * - r18
     - top
     - rebuilt on r17's tile: route stage with no hold margin and a fifth of each layer kept (43 global-route iterations), timing stage, new repair stage (slew at one crossing, hold to 10 ps): 1,422 hold buffers; SIGNOFF PASS (29 checks, record written); own scripts pass
     - 0 (sign-off, latch; flop to flop +17.6); flat 0, TNS 0
     - 0
     - +10.0 (FF, sign-off); flat +5
     - none
     - 0 (router and deck)
     - 2,607
     - `r18_top_and_revision.rst`
   * - r18
     - top_rne
     - base top's database with the r18 revised tile; SIGNOFF PASS (30 checks, record written)
     - 0 (sign-off, latch)
     - 0
     - +10.0 (FF, sign-off)
     - none
     - 0 (router and deck)
     - 2,607
     - `r18_top_and_revision.rst`
   * - r19
     - all four
     - release 1.1: ``make release RUN=r19`` from a clean checkout of ``ef6cb5d``, empty build folder, 8 threads; every level rebuilt (tile stages byte-identical to r17/r18, the top's timing stage not: same cell counts, hold +10.1 at FF); SIGNOFF PASS with ``--release`` at all four levels (29, 30, 30, 31 checks, record compared); own scripts pass for both revisions; hand-off gathered
     - tile +51.1, tile_rne +49.6; tops 0 (latch; flop to flop +17.3); flat 0, TNS 0
     - 0
     - tile +9.8, tile_rne +9.7, tops +10.1 (FF, sign-off); flat +5
     - none
     - 0 (router and deck)
     - 6,437 / 6,456 / 2,607
     - `r19_release.rst`
   * - r20
     - all four
     - release 1.2 base in the working build, 8 threads: spare cells at both levels (tile 1,144, top 179), the top's leaf balance settling (21, 0, 0 stages) and chains by leaf, the revision as a metal-only change on 126 spares (0 cells changed, 232 nets rerouted); SIGNOFF PASS at all four levels in full runs (not ``--release``); own scripts pass for both revisions; no release run yet
     - tile +61.6, tile_rne +61.5; tops 0 (latch; flop to flop +30.6); flat 0, TNS 0
     - 0
     - tile +7.5, tile_rne +7.5, tops +10.0 (FF, sign-off); flat +8
     - none (top: 23 extra iterations)
     - 0 (router); deck: sign-off drc passes
     - 6,573 / 6,573 / 2,634
     - `r20_release12_base.rst`
   * - r21
     - all four
     - release 1.2: ``make release RUN=r21`` from a clean checkout of ``c2a9886``, empty build folder, 8 threads, 4 h 1 min; every tile file equal to r20's, the top's timing stage equal to the repeat of r20's (log and DEF) and so different from r20 in wiring only; SIGNOFF PASS with ``--release`` at all four levels (28, 30, 29, 31 checks, record compared; the tiles' lock compared in runs of their own); own scripts pass for both revisions; hand-off gathered (run r21, clean tree)
     - tile +61.6, tile_rne +61.5; tops 0 (latch; flop to flop +30.6); flat 0, TNS 0
     - 0
     - tile +7.5, tile_rne +7.5, tops +10.0 (FF, sign-off); flat +8
     - none (top: 23 extra iterations)
     - 0 (router); deck: sign-off drc passes
     - 6,573 / 6,573 / 2,634
     - `r21_release.rst`
   * - r22
     - tile, top, flat
     - release 1.2 (r21's routed and extracted levels) timed at 0.909 ns, timing only (``scripts/grade_measure.tcl``), SS and FF, func and shift; synthesis at 0.909 ns gives the base's netlists
     - tile -29.4 (1 endpoint, TNS -29.4); top -69.8 (446 endpoints, ``ntt_ready`` trunk -66.0 on 432, TNS -9,070.9); flat -68.4 (566, TNS -10,911.0)
     - see WNS
     - tile +7.1, top +9.6, flat +8.4 (FF)
     - --
     - --
     - as r21
     - `r22_grade_measurement.rst`
