r16: what the hold buffers of release 1.0 were worth
====================================================

Release 1.0 (r15) carries 6,320 hold buffers in the tile (11.9% of its
53,171 cells) and 7,170 in the top (31.0% of 23,146), 57,730 in the unit. Both
levels repair hold at the route stage on placement parasitics with a 30 ps
margin, after a 10 ps repair at the clock tree stage. This run measured, on
the routed and extracted r15 databases, what those buffers were needed for,
before any flow setting was changed.

``scripts/hold_need.tcl`` opens a routed level at one corner, either with the
sign-off extraction (``6_final.spef``) or with the route stage's placement
estimate on the same netlist, and writes the hold slack of every register and
macro input, the clock arrival at every sink, and each hold buffer tree with
its root and loads. ``scripts/hold_need.py`` takes each tree's delay out of
its loads' slack (the arrival at the last buffer less that at the root, per
edge) and compares the two parasitic views. Its output is in
``r16_hold_need.txt``. Both corners, the flow's constraints (shift paths
timed at the functional clock, 8 ps hold uncertainty).

Slack without the buffers
-------------------------

Worst slack of each tree's loads with the tree taken out, minimum of FF and
SS, extracted:

=============== ====================== ======================
Slack (ps)      Tile trees (buffers)   Top trees (buffers)
=============== ====================== ======================
below 0         87 (300)               366 (1,497)
0 to 10         412 (875)              611 (1,442)
10 to 20        3,520 (4,401)          2,521 (3,503)
20 and over     744 (744)              693 (728)
=============== ====================== ======================

So 4,264 of the tile's 4,763 trees and 3,214 of the top's 4,191 would pass
with 10 ps to spare without a single buffer. Cut to the fewest buffers of its
own mean delay that close it, each tree needs, in all:

================= ============ ===========
Extracted margin  Tile         Top
================= ============ ===========
0 ps              135          924
5 ps              245          1,208
8 ps              393          1,448
10 ps             597          1,739
15 ps             1,730        3,199
30 ps             6,273        6,457
================= ============ ===========

Cause 1, the margin: the 30 ps margin accounts for nearly all of them. Scan
neighbours on one leaf have 10 to 20 ps of hold unbuffered at FF, so at 30 ps
every hop got a buffer.

Cause 3, chain order: in the tile every scan-only tree that still needs a
buffer at 10 ps or less joins two flops on different clock leaf nets (316
trees, 705 buffers at 10 ps; none on one leaf). The chains cross leaves 2,458
times. In the top the same count is 81 trees (175 buffers).

Cause 4, the top: at 10 ps, 491 of the 977 trees that are still needed end
only at logic inputs, and of the loads of the 366 trees that are short with
no margin, 256 are input port buffers (``inputN``) and 241 synthesized gates;
the worst port tree is -45 ps. These are the port hold budgets (``-min 0``
against the mean register arrival), and they stay. Shift paths between band
flops need 81 trees at 10 ps; their buffers came from the margin, not from
leaf skew, chain order or the lockup latches (no tree ends at a latch).

Error of the placement estimate
-------------------------------

Extracted hold slack less the placement estimate's, same netlist, endpoints
whose extracted slack is below 50 ps:

======= ============= ======== ======== ======== ========
Level   Corner        min      0.1%     1%       median
======= ============= ======== ======== ======== ========
tile    FF (8,175)    -25.4    -10.8    -6.4     0.0
top     FF (6,056)    -43.1    -22.1    -15.2    0.0
======= ============= ======== ======== ======== ========

Clock arrival, extracted less estimate, by leaf net at FF: the tile's 549
leaves come 16 ps early (median), spread 14.1 ps from first to last leaf and
under 2 ps within one. The top's 278 leaves range from 30 ps early to 43 ps
late (72 ps spread), since the timing stage balances its leaves again on the
routed trunks after the route stage's repair.

Trials on the placed tile
-------------------------

On the r15 tile's clock tree database with its 380 clock-stage hold buffers
removed, the route stage's repair alone, at placement parasitics
(``repair_timing -hold -max_buffer_percent 30``):

================================= ========= =========== ===========
Repair                            Buffers   Area (um2)  Setup (ps)
================================= ========= =========== ===========
12 ps, BUFx2 only (as in 1.0)     582       --          --
12 ps, every HB size free         466       --          --
14 ps, BUFx2 only (as in 1.0)     943       68.7        +49.9
14 ps, every HB size free         799       81.5        +49.9
14 ps, HB2xp67 free               842       61.4        +49.9
14 ps, HB1xp67 free               902       52.6        +49.9
14 ps, HB1xp67, chains by leaf    345       20.1        +51.7
================================= ========= =========== ===========

Cause 2, the hold buffers: with every size free, repair takes HB4xp67 alone,
which saves cells but costs area. HB1xp67 gives the same closure with 23%
less area than BUFx2. Ordering each chain by clock leaf after the tree (same
flops, ports and chain lengths; 2,458 leaf crossings down to 676) removed 62%
of the remaining buffers with no setup cost.

Fixes taken into the rebuild
----------------------------

- Tile: route stage margin 14 ps, the post-route margin of 8 ps plus the
  estimate's 1% error of 6.4 ps; the post-route repair keeps 8 ps because flat
  timing reads hold inside a tile 4 to 6 ps worse than the tile alone.
- Top: route stage margin 0, since its leaf arrivals move by up to 72 ps
  between the estimate and the balanced routed tree; the timing stage keeps
  its 10 ps repair on extracted wires.
- Both: no hold repair at the clock tree stage; hold repair frees HB1xp67
  only.
- Tile: chains ordered by clock leaf after the tree.
- Tile: a post-route hold stage on the extracted routed database
  (``flow/lib/hold_eco.tcl``), which routes only the nets it changes.

Not done: leaf ordering at the top, worth at most 175 buffers by the count
above.
