r01: first synthesis of both levels
====================================

The first full-size synthesis of ``bcu_tile`` mapped with the ORFS speed
script over LVT, RVT and SLVT gave 47,199 cells and 5,992 um2 of standard
cells, with worst slack +327 ps on the netlist without wires. SLVT made up
36.9% of the cells, over the specification's 28%, and gave no area back:

========================================= ========= ======== ======= ========
Mapping                                   Area um2  Cells    SLVT    Slack ps
========================================= ========= ======== ======= ========
speed script, LVT RVT SLVT                5,992     47,199   36.9%   +327
speed script, LVT RVT                     5,995     47,197   0%      +208
own short script, LVT RVT (kept)          5,989     46,467   0%      +199
speed script, LVT RVT, flattened          about     45,310   0%      +89
                                          6,000
========================================= ========= ======== ======= ========

Fix: ABC maps to LVT and RVT only, with a short script of the project's own
(one ``&dch``/``&nf`` round, then buffering and sizing), 45 s instead of 129 s.
Timing repair may still use SLVT, and the share is held at 27% or less.
Hierarchy is kept, since flattening cost 120 ps.

The tile is 1.8 times the planned 26,000 cells: the reducer takes 9,216 cells
(1,220 um2) and each of the four 28x28 multipliers 4,051 (536 um2). The lane
count stays at two, which the throughput target needs (one lane gives 960
cycles a block at k = 4, n_t = 24, or 983,040 for a polynomial). The tile
outline was derived from this area at 52% utilization: 107.136 x 140.130 um,
and the strip 913.842 x 152.010 um (6.01:1). The top synthesized to 14,368
cells and 1,960 um2 with the eight per-tile broadcast stages kept (8 x 44
flops, checked by the synthesis script).
