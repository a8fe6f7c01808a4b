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

The design is **not signed off**. The RTL, testbench and reference model are
complete for the base revision, and both levels are placed. Clock trees,
routing, GDS, the views and the full sign-off runs are not done yet, nor is
the round-to-nearest revision.

Figures below come from commit `FIGURES_COMMIT` and the runs named in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, OCV | 1.000 ns | placed WNS +66.0 ps tile, +6.4 ps top (global route estimate) | r03 |
| uncertainty | 30 ps setup, 8 ps hold | in the SDC | |
| register port | 200 MHz, 2.25 ns each way | in the SDC, placed timing met | r03 |
| scratchpad input / NTT output delays | 450 ps / 400 ps | in the SDC, placed timing met | r03 |
| outline | about 6:1 | 913 x 152 um, 6.0:1 | r03 |
| tile utilization | 52% | 50.7% placed (107.1 x 140.1 um) | r03 |
| channels between tiles | at most 12 um | 6.05 um | r03 |
| routing layers | tile M6, top M7 | set in the flow; not routed yet | |
| SLVT share | at most 28% of cells | 0.0% tile, 0.0% top (placed) | r03 |
| static IR drop | 2.5% per rail (tile 1.0 + top 1.5) | not run | |
| latency, final accumulate to `ntt_data` | at most 13 cycles | 10 (RTL assertions on every residue) | bench |
| throughput, 2^16 coefficients, k = 4, n_t = 24 | at most 600,000 cycles | 589,948 | bench `test=workload` |
| cells | 26,000 a tile, 14,000 top (planned) | 46,975 a tile, 14,360 top at synthesis | r01 |

The tile is larger than planned because its four 28x28 multipliers and the
Barrett reducer's 33x33 estimate take about 30,000 cells as mapped here. The
lane count stays at two, which the throughput target needs, and the outline
was sized from the synthesized area at 52% utilization.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and the installed `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` at every level signs
the design off. The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

| Command | Does |
|---|---|
| `make test` | the checks run on every change: model tests, `signoff` lock, design, bench and mutants at both levels, the tile flow through global placement with its floorplan targets, and `signoff --early` at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make signoff` | every level to GDS and the full sign-off with the project's own scripts |

Test inputs written by the project are in `tests/cases/` (made by
`model/make_cases.py`).
