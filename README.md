# Bomu-BCU

Bomu-BCU is the ModDown and basis-conversion unit of a BFV accelerator. It
converts the residues of each coefficient from a source base of up to eight
28-bit moduli, plus one redundant modulus, into up to 36 target moduli exactly
(Shenoy-Kumaresan correction) and scales them by the inverse of the source
product. It is built in ASAP7 for 1.0 GHz at the slow corner as eight
identical hardened tiles (`bcu_tile`, six 256x32 SRAMs each) and a top level
(`bcu_top`) with the register port, sequencer, broadcast path and bus slices.

![routed tile](doc/images/bcu_tile_route.png)

The routed tile (107 x 140 um): residue buffer SRAMs at the west and east edges, the two constant banks back to back in the centre. The placed strip is in [doc/images/bcu_top_place.png](doc/images/bcu_top_place.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes are in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Closed: the specification, the reference
model, the full-size RTL and its testbench (all twelve runs pass, 100% line
and branch coverage, mutants caught 30 of 30 in the top-level draw and 27 of
30 in the tile's), the constraints, and placement of both levels with positive
slack. The tile is routed to GDS, and its sign-off passes the checks judged so far (timing, layout, LVS, equivalence, crossings, power; run r05) but structure, whose four constant residue bits are now listed with their reason. Open: the rest of the tile's sign-off run (IR, DRC, gate simulation, RTL match), the top's clock tree, routing
and GDS, the full sign-off runs of both levels, IR drop, flat timing on the
routed netlists, and the round-to-nearest revision.

Figures below come from commit `b16195a` (RTL, bench and flow as of that commit; the placement figures r03 were made from the same RTL) and the runs named in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.000 ns | tile routed: setup +58.9 ps in sign-off (slack check passes); top placed: +15.7 ps (ideal clocks) | r05, r03 |
| hold, FF, 8 ps uncertainty | no negative slack | tile routed: +9.1 ps in sign-off | r05 |
| register port | 200 MHz, 2.25 ns each way | in the SDC; placed timing met | r03 |
| scratchpad input / NTT output delays | 450 ps / 400 ps | in the SDC; placed timing met | r03 |
| outline | about 6:1 | 913.8 x 152.0 um, 6.01:1 | r03 |
| tile utilization | 52% | 52.0% at the floorplan, 50.8% placed (tile 107.1 x 140.1 um) | r03 |
| channels between tiles | at most 12 um | 6.05 um | r03 |
| routing layers | tile M6, top M7 | tile routed within M6 (sign-off routing check); top not routed | r04 |
| SLVT share | at most 28% of cells | 0% tile, 5 cells top | r03 |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | not measured yet | |
| latency, final accumulate to `ntt_data` | at most 13 cycles | 10, asserted in the RTL on every residue | bench |
| throughput, 2^16 coefficients, k = 4, n_t = 24 | at most 600,000 cycles | 589,948 | bench `test=workload` |
| cells | 26,000 a tile, 14,000 top (planned) | 46,981 a tile, 14,368 top at synthesis | r01 |

The tile is larger than planned because its four 28x28 multipliers and the
Barrett reducer's 33x33 estimate take about 25,000 cells as mapped here. The
lane count stays at two, which the throughput target needs, and the outline
was sized from the synthesized area at 52% utilization, which makes the strip
152 um high instead of the 115 um first assumed.

Known weaknesses: where the MAC and reducer bounds tie, at (k, n_t) = (2, 3),
(3, 4) and (5, 3), the block period is up to 8 cycles over the bound, within
the interface's allowance of 24 but not exact; the (5, 3) tie is not
simulated. The bench cannot tell apart a register port that lacks only the
`reg_ack` guard on the response level, because the idle-state guard alone
already refuses a stale response.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and the installed `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` at every level signs
the design off. The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

| Command | Does |
|---|---|
| `make test` | the checks run on every change (CI): model tests, `signoff` lock, design, bench and mutants at both levels, the tile flow through placement with its floorplan targets, and `signoff --early` at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make signoff` | every level to GDS, the full sign-off at both levels, then the project's own scripts (four-state reset, scan shift, flat timing, targets) |

Test inputs written by the project are in `tests/cases/` (made by
`model/make_cases.py`).
