r17: the tile rebuilt with hold repaired at its cause
=====================================================

The tile was rebuilt from its floorplan with the fixes of r16: no hold repair
at the clock tree stage, the scan chains ordered by clock leaf after the tree,
hold repaired to 14 ps on placement parasitics with HB1xp67 at the route
stage, and a new stage after routing (``make hold-tile``,
``flow/lib/hold_eco.tcl``) that repairs hold to 8 ps on the extracted wires
and routes again only the nets that it changed. ``THREADS=8``. Synthesis,
floorplan and placement are those of r15 (the tie cells keep their names).

The chain order took the hops between clock leaves from 2,458 to 676, and the
route stage then found 256 endpoints short and inserted 345 HB1xp67. Global
route needed 3 extra iterations and detailed routing ended with 0 markers.

The first try of the hold stage ran extraction in the session that then
routed. Extraction drops the router's patch wires from the database, and the
router's connectivity check stopped on an untouched net
(``checkConnectivity break, net bc_addr[4]``, then a segmentation fault).
Each pass now extracts a copy of the database in a session of its own
(``flow/lib/extract.tcl``) and reads its SPEF. Pass 1 read -4.8 ps at FF (13
endpoints under 8 ps) and added 7 buffers, pass 2 read +7.0 ps and added 3,
pass 3 read +8.2 ps and stopped; 15 and 10 nets were routed again, with 0
markers.

================================ ============ ============
Cells by class (cell_classes)    r15          r17
================================ ============ ============
logic from synthesis             44,344       44,344
clock tree                       1,114        1,114
hold buffers                     6,320        355
  on scan paths only             5,356        213
  on scan and functional paths   627          0
  on functional paths only       337          142
slew and design repair           1,134        1,134
port buffers and ties            259          259
standard cells                   53,171       47,206
================================ ============ ============

Sign-off (``signoff run signoff/bcu_tile.toml``, 28 of 29 checks passed):

=================== ============ ============
Figure              r15          r17
=================== ============ ============
cell area           6,876.9 um2  6,437.1 um2
setup, func SS      +60.7 ps     +51.1 ps
setup, func TT      +314.6 ps    +305.7 ps
hold, FF            +13.9 ps     +9.8 ps
hold, SS            +42.7 ps     +36.8 ps
power, workload     47.07 mW     46.64 mW
wire length         198.8 mm     195.6 mm
IR drop             0.49%        0.48%
=================== ============ ============

Its verdict is FAIL on ``record`` alone, because the figures moved from those
in ``runs/signoff.csv`` (cell area by 440 um2); they are recorded by the run
that signs the level off.

Stage times at 8 threads: route 17 min (35 min in r15, whose run shared the
machine), hold stage 21 min, of which about 6 min a pass go to the router's
setup on the whole tile, final 1 min, views 4 min.
