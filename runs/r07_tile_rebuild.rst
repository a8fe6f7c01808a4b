r07: tile rebuilt with hold repair before global route
=======================================================

The route stage now repairs hold on placement parasitics before global route,
with a margin of the level's, since the same repair on global-route parasitics
took the top half an hour for 40 endpoints (r06). The SRAM taps moved into a
file of their own, so the tile's clock tree stage ran again from the same
placement.

The margin was tried three times on the tile:

========= ========== ============ =========== ===================================
Margin    Cells      Utilization  FF hold     Outcome
========= ========== ============ =========== ===================================
40 ps     57,626     58.6%        --          stopped at global route: about
                                              10,000 hold buffers on the scan
                                              paths
20 ps     50,602     54.5%        -4.2 ps     routed; ``st_stall`` to
                                              ``u_control/stall_q`` short at FF,
                                              the flop's routed clock 34 ps after
                                              the mean arrival
30 ps     53,171     56.0%        +10.5 ps    kept
========= ========== ============ =========== ===================================

The kept run, from the flow's own reports (extracted parasitics for the final
line):

============================== =========== ========= =========
Stage                          SS WNS (ps) FF hold   Cells
============================== =========== ========= =========
clock tree                     +49.9       +8.4      47,229
global route, after repair     +15.3       +27.0     53,171
final                          +60.7       +10.5     53,171
============================== =========== ========= =========

The router went from 8,462 to 885, 503, 15 and 0 violations. Clock latency at
SS is 197 to 300 ps. The views for the top were written from this database,
one corner a session. Standard cells take 56.0% of the core less the macros,
against 52.0% at the floorplan, the difference being hold buffers and the
clock tree.

Sign-off
--------

``signoff run signoff/bcu_tile.toml --record`` on this database passed all
27 checks that apply (lock, size, structure, design, equiv, crossings,
placement, lvs, grid, slack, corners, macros, routing, bench, constrained,
sdc, coverage, power, drc, ir, rtl, gatesim, mutants, parasitics, electrical,
clocks, exceptions) in 36 minutes at ``-j 4``. Its only miss was the pending
row that waited for the recorded figures, which has been removed.

=========================== ==========================
Figure                      Sign-off
=========================== ==========================
setup, func SS              +60.7 ps
hold, func FF               +14.0 ps (SS +42.7 ps)
setup, shift SS             +4,190 ps
static IR drop              0.49% (3.43 mV)
power, sustained workload   47.07 mW (26.01 mW SRAMs)
cell area                   6,876.9 um2, 53,171 cells
wire                        198,767 um
clock latency, skew         265 ps, 21.7 ps
port skew                   11.0 ps (limit 50)
clock slew                  24.9 ps
DRC                         0 beyond the stock markers (10,440)
coverage, mutants           100% lines and branches, 90% of the draw
=========================== ==========================

The route stage was then corrected (the nets that slew repair splits are
routed again before setup repair) and the tile rebuilt from it. Its reports
gave the same figures (+60.7 ps, +10.5 ps, 53,171 cells), and the whole
sign-off, run again on that database, gave SIGNOFF PASS with its figures
within 2% of the record.
