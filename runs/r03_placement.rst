r03: placement of both levels
=============================

Both levels placed with positive setup slack at SS, ideal clocks, scan flops
swapped in and chains stitched.

=============================== ============ ============
Figure                          tile         top
=============================== ============ ============
WNS after placement             +81.2 ps     +15.7 ps
WNS with global-route RC        +43.3 ps     +19.3 ps
FF WNS                          +378.9 ps    +218.4 ps
hold, ideal clocks              -8.4 ps      -9.9 ps
overflow                        none         none
utilization                     50.8%        14.0%
SLVT cells                      0%           5 cells
scan                            8 x 594/595  chains 0-7 through the tiles,
                                             56 lockup latches, chain 8
                                             3,065 flops, chain 9 88
=============================== ============ ============

The top's worst path runs from ``u_input_merge/accepted`` at the middle of the
north band west through four repeaters to the input beat counter in the west
block and back east to ``ready_held``: 18 stages, about 540 ps of it wire and
repeaters. Keeping the count beside the merge, or registering the accepted
transfer before the sequencer, would remove it. The second is the
unregistered ``ntt_ready`` trunk to output slice 7 (+30.2 ps), as planned
for review item R1.

The first run left ``sp_ready`` 58 ps short, because the placer put the core
reset synchronizer beside ``rst_n`` on the west edge; it is now fixed at the
middle of the north band beside the pins it gates. ``scan_en`` crossing 900 um
timed at 1 GHz gave -473 ps at the top in the flow's single timing view; the
flow gives it a 10-cycle multicycle path (flow only; sign-off holds it by case
analysis in each mode).

Not yet checked: hold (repaired after the clock tree), the tile views (from
the placed database with ideal clocks, so estimates).
