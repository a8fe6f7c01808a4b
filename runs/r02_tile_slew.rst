r02: first tile placement, slew on constant nets
=================================================

The first placement of the tile met setup (SS WNS +101.8 ps, TNS 0) at 50.8%
utilization, but the electrical report showed slew far over the library's
320 ps limit on pins of lane 1::

   u_lane_1/_2461_/B    320.00 1033.78 -713.78 (VIOLATED)
   u_lane_1/_2466_/B    320.00 1033.76 -713.76 (VIOLATED)

Diagnosis: one tie cell drove 128 pins (the zero start values of the lanes,
the unused high bits of the sums), and a constant net 45 fF long sat behind a
buffer that repair could not reach.

Fix: each constant input gets its own tie cell before stitching. In r03 the
slew violations were gone from the tile, with one pin at 321 ps against
320 ps left at the top. A later attempt to split the ties after stitching made
``repair_design`` crash with signal 11, so the split stays before stitching.
