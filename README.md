# Bomu-BCU, release 1.2 (release run r21, commit c2a9886)

Bomu-BCU is the ModDown and basis-conversion unit of a BFV accelerator. It
converts the residues of each coefficient from a source base of up to eight
28-bit moduli, plus one redundant modulus, into up to 36 target moduli exactly
(Shenoy-Kumaresan correction) and scales them by the inverse of the source
product. It is built in ASAP7 for 1.0 GHz at the slow corner as eight
identical hardened tiles (`bcu_tile`, six 256x32 SRAMs each) and a top level
(`bcu_top`) with the register port, sequencer, broadcast path and bus slices.
Two revisions ship: the base and the round-to-nearest revision
(`bcu_tile_rne`, `bcu_top_rne`), whose ROUND bit starts each accumulation
from a per-limb constant. From release 1.2 both levels carry spare cells in
their base, and the revision is a metal-only change of the base tile made on
them: no cell added, removed, resized or moved, fill included.

![routed strip](doc/images/bcu_top_route.png)

The routed strip (913.8 x 152.0 um, drawn by `flow/lib/gds.py` in the
release run r21; the drawing equals r20's byte for byte):
eight tiles between the north and south bands that hold the bus slices and
the broadcast stages, and the west block with the register port and the
sequencer. The routed tiles of r21 (equal to r20's drawings) are in
[doc/images/bcu_tile_route.png](doc/images/bcu_tile_route.png) and
[doc/images/bcu_tile_rne_route.png](doc/images/bcu_tile_rne_route.png); the
placed tile of r20 with its spare islands in yellow (16 change islands by
bank 0 and the tile control, 32 grid islands; r21's placement is the same
database) in
[doc/images/bcu_tile_place_spares.png](doc/images/bcu_tile_place_spares.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes and the hand-off
table are in [doc/integration.rst](doc/integration.rst) and the review tables
in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.2 is released: one `make release RUN=r21` from a clean clone of
commit `c2a9886` with an empty build folder, at 8 threads (record
`runs/r21_release.rst`), rebuilt every level and gave SIGNOFF PASS at all
four levels with `--release`; every own script passes for both revisions,
and both hand-off folders name run r21 and commit `c2a9886` (clean tree).
Release 1.1 is built from commit `ef6cb5d` (run r19, record
`runs/r19_release.rst`) and release 1.0 from `5f5fae1` (run r15).

| Level | Verdict, r21 (`signoff run --release`) | Release 1.1, r19 (`--release`) |
|---|---|---|
| `bcu_tile` | SIGNOFF PASS, 28 checks (lock compared apart, see below) | SIGNOFF PASS, 29 checks |
| `bcu_top` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `bcu_tile_rne` | SIGNOFF PASS, 29 checks (lock compared apart) | SIGNOFF PASS, 30 checks |
| `bcu_top_rne` | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |
| own scripts, both revisions | four-state reset, scan shift (tile 4,862 flops, top 42,081, spare flops included), flat timing, flop to flop and targets pass | pass |

The release clone stood in the build cache, beside no locked copy, so the
two tile runs, which ran first, found no lock to compare; the locked copy
was linked beside the clone before the tops' runs, which compared it.
The tiles' lock then passed in runs of its own, and the two tile runs made
again whole at the release bars with the lock present gave SIGNOFF PASS with 29 and 30 checks, as in 1.1.

Closed in 1.2: spare cells in the base of both levels (placed before global
placement, inputs tied, flops in the scan chains on their neighbours'
clock leaves, none in a macro halo or SRAM pin channel, which the floorplan
check in CI enforces); the revision as a metal-only change (0 cells
changed, 232 nets rerouted, only M1 to M6 and V1 to V5 differ); the top's
clock leaf balance settles (21 stages in one pass, none after); the flow's
last report of each top stage agrees with the sign-off within 1 ps; the
top's chains are ordered by clock leaf (hold buffers on scan paths only 135
to 22); the congestion report of the timing stage is named. Open: the
top's timing stage does not repeat byte for byte at 8 threads (below). `signoff/pending` is empty.

RTL freeze: the base RTL is frozen at commit `a2160d7`; since then only
assertions were added, which leave both levels' synthesized netlists
byte-identical. The revision's RTL is the frozen RTL with the patch in
`eco/`. Coverage is 100% of lines and branches at both levels in both
revisions.

Figures below come from the release run r21 (commit `c2a9886`) and its
sign-off reports and own scripts; where r21 equals r20 byte for byte (every
tile file, the top's cells by class) the spare and ECO figures come from
r20's record. 1.1's come from r19.

| Target | Specification | base: `bcu_tile` / `bcu_top` (r21) | round-to-nearest: `bcu_tile_rne` / `bcu_top_rne` (r21) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns | tile setup +61.6 ps; top met in every mode and corner (worst a lockup latch that borrows, 0 ps at SS and TT; flop to flop +30.6 ps at SS); flat 0 ps (latch), TNS 0, in every mode at SS and FF | tile +61.5 ps; top as the base (latch 0 ps); flat 0 ps (latch), TNS 0 |
| hold, 8 ps uncertainty, SS and FF | no negative slack | tile +7.5 ps (FF), +30.2 ps (SS); top +10.0 ps (FF), +31.3 ps (SS); flat +8 ps (func FF), +10 ps (shift FF) | tile +7.5 ps (FF), +30.0 ps (SS); top +10.0 ps (FF), +31.3 ps (SS); flat +6 ps (func FF), +10 ps (shift FF) |
| register port | 200 MHz, 2.25 ns each way | in the SDC; met at both levels | met (same SDC) |
| scratchpad input / NTT output delays | 450 ps / 400 ps | in the SDC; met | met (same SDC) |
| outline | about 6:1 | 913.8 x 152.0 um, 6.01:1 | unchanged |
| tile utilization | 52% | 51.8% placed, 53.5% routed | unchanged (no cell changed) |
| channels between tiles | at most 12 um | 6.05 um | unchanged |
| routing layers | tile M6, top M7 | within them (sign-off routing check) | within them |
| SLVT share | at most 28% of cells | tile 0.06%, top 2.2%, unit 0.15% | as the base |
| static IR drop, 1.5 mW per SRAM | 2.5% per rail | tile 0.50%, top 1.02% (VDD); summed 1.52% VDD, 1.46% VSS | tile 0.51%, top 1.02%; summed 1.53% VDD, 1.47% VSS |
| port skew / clock-pin slew | 50 ps / 60 ps at TT | tile 11.8 ps / 34.4 ps; top 13.1 ps / 39.5 ps | tile 11.8 ps / 34.4 ps; top as the base |
| latency, final accumulate to `ntt_data` | at most 13 cycles | 10, asserted in the RTL on every residue | unchanged (bench) |
| throughput, 2^16 coefficients, k = 4, n_t = 24 | at most 600,000 cycles | 589,948 | 589,948 with ROUND set (bench) |
| late change | metal only (release 1.2) | -- | 126 spare cells taken, 0 cells added, removed, resized or moved, fill included; 232 nets rerouted (goal 1,000), no clock net; M1 to M6 and V1 to V5 differ, every other layer is the base's; top unchanged |
| cell area (locked goal) | tile 6,700 um2, top 2,850 um2 | tile 6,573.4 um2 (spares 132.2), top 2,634.4 um2 (spares 21.0) | as the base |
| DRC | no class beyond a stock block's | tile 10,631 and top 113,977 markers; the sign-off's drc check passes | tile 10,642 and top 114,136; passes |

What changed from release 1.1 (r19) to release 1.2 (r21, both release runs):

| Figure | 1.1 (r19) | 1.2 (r21) |
|---|---|---|
| spare cells, tile / top | -- | 1,144 (104 scan flops, 48 ties) / 179 (14 scan flops, 11 ties) |
| cells, tile / top | 47,206 / 17,394 | 48,378 / 17,546 |
| hold buffers, tile / top | 355 / 1,422 | 377 / 1,438 (on scan paths only: 206 / 22, against 213 / 135) |
| clock tree, tile / top | 1,114 / 699 | 1,102 / 663 |
| cell area, tile / top (sign-off) | 6,437.1 / 2,606.8 um2 | 6,573.4 / 2,634.4 um2 |
| power, sustained workload, tile / top with tiles | 46.64 / 383.3 mW | 46.84 / 384.75 mW (spares 0.132 mW a tile, 0.015 mW at the top) |
| setup at SS, tile / top flop to flop | +51.1 / +17.3 ps | +61.6 / +30.6 ps |
| hold at FF, tile / top / flat | +9.8 / +10.1 / +5 ps | +7.5 / +10.0 / +8 ps (revision's flat +6) |
| revision's tile: cells added, removed, resized, moved | 128, 28, 0, 0 | 0, 0, 0, 0 (126 spares used) |
| revision's tile: nets rerouted | 353 | 232 |
| top global route | 43 extra iterations, no overflow | 23, no overflow |
| top leaf balance, delay stages by pass | 30, 16, 17 | 21, 0, 0 |
| stage times at 8 threads, tile route / hold stage / top route / timing / repair | 19 / 26 / 26 / 74 / 25 min | 21 / 27 / 20 / 65 / 23 min |
| release run, clean checkout to hand-off | 4 h 40 min | 4 h 1 min |

Known weaknesses:

- Where the MAC and reducer bounds tie, at (k, n_t) = (2, 3), (3, 4) and
  (5, 3), the block period is up to 8 cycles over the bound, within the
  interface's allowance of 24 but not exact; (5, 3) is simulated (74 to 77
  cycles against 72 to 96).
- The tile's RTL assertions still arm on the first edge at which `bc_reset`
  is high; the testbench holds every assertion off until its first core
  reset of the minimum length has ended, and another testbench would not.
- Three of the tile's mutant survivors (alpha request, input ready, reducer
  valid in reset) are caught only by RTL assertions, which the sign-off's
  mutant runs do not count; two more are proved equivalent (`make proofs`),
  one of them by an integer lemma rather than on the RTL's bits.
- In the frozen testbench's register test, Verilator drops the random term
  of two addresses, so it always reads bank word 0x0200 and writes 0x0500.
- A timing view times one path per output: the slow view is optimistic for
  hold at the tile's outputs and the fast view for setup at them. Flat
  timing judges both.
- The four-state check decides on `sp_ready`, `ntt_valid`, `reg_ack` and
  `reg_err`. `scan_out` is unknown after reset in the netlists, because the
  chains end on flops without reset, and is reported but not judged.
- At the top, mutant 93 of the sign-off's draw (tile 6's start condition
  of `block_count` stuck at 1) survives in both revisions, since the top
  never sends a tile a command while it runs; the tile's own bench kills it.
  It is proved equivalent at the top by induction (`make proofs`:
  results_left and command_idle, both revisions, every target count); that
  the tile reads the block count only while it runs is argued from the
  code, not proved (design review, L14).
- The scan shift check runs two-state (Verilator, cell models from the
  kit's Liberty), so it cannot see unknowns; only bits after each chain has
  filled are compared.
- The SDCs in `constraints/`, which the sign-off reads, source the installed
  `signoff` command's helper for `at_mean_arrival`; the hand-off SDCs are
  self-contained, one for each mode and corner.
- `bcu_top_rne`'s frozen check starts from the base top's routed DEF, because
  its database is a byte copy of the base's, which signoff refuses as a start.
- Hold is repaired to small margins: tile +7.5 ps at FF (+9.8 in 1.1,
  +13.9 in 1.0), top +10.0 ps, flat timing +8 ps at func FF (+6 ps in the
  revision).
- The top's timing stage still routes every net again before it balances
  the clock. Its balance overshoots: the two leaves that took two delay
  stages came out 75 ps later where 57 were counted, so the latest leaf
  moved from 659.5 to 690.2 ps (r20 and r21); no stage is added after the first
  balance.
- The top's timing stage does not repeat byte for byte at its pinned 8
  threads: r19 against r18, and a second run of r20's stage from the same
  input, first differ in the second pass's detailed route (1 um of wire, 4
  to 12 vias), with the scripts and extraction repeating. The release run
  r21's stage equals that second run in its log and its DEF, and r20's
  differs from both, so the final top of r21 has r20's cells and slack but
  not its wires (1.5 um and 10 vias more). Single-threaded routing was not
  tried (1.3 to 2 CPU hours a pass).
- The tile's worst clock-pin slew at TT rose from 22.8 ps (r19) to 34.4 ps
  (r20 and r21, whose tiles are the same files), at the tile control's `bank_write_data` registers; the limit is
  60 ps. A one-off OpenROAD query of r20's databases and TT parasitics found
  the cause in the clock tree stage: the leaf buffer of
  `clknet_2_0__leaf_clk_regs` (BUFx12f, 19 sinks) stands 14.8 um from its
  sinks' centroid (3.9 um in r19), so its farthest sink sees 10.3 ps of wire
  delay on 35 um of mostly M2 and M3 wire, where the buffer's own output
  slew is 16.4 ps. No spare cell lies in the 10 x 10 um window round the
  sinks' centroid, which is 42% full; the tree builder chose the place.
- The revision's 28 idle tie cells keep a net each with no load and no
  wire, since a cell on no net drops out of the netlist and the sign-off's
  frozen check would count it removed.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, SymbiYosys and z3 (for `make proofs`), GNU make, and the installed `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` at every level signs
the design off. The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

| Command | Does |
|---|---|
| `make test` | the checks run on every change (CI): model tests, `signoff` lock, design, bench, coverage and mutants at both levels, lock, design and bench of `bcu_tile_rne`, the tile flow through placement with its floorplan targets, and `signoff --early` at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make` | every level of both revisions to GDS and its views: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of the tile (`build/bcu_tile`, `build/bcu_tile_rne`) and of the top (`build/bcu_top/eco`, `build/bcu_top_rne`); the SDCs are in `constraints/` |
| `make signoff` | the above, the four whole sign-off runs (each tile before its top, the two revisions side by side), each revision's own scripts (four-state reset, scan shift, flat timing, the top's worst path between flops, targets) after its top's run, then the hand-off folders |
| `make release` | `make signoff` at the release bars (`signoff run --release`), for a clean checkout |
| `make handoff` | gathers `build/handoff/base` and `build/handoff/rne` from the built levels and their sign-off runs, rebuilding nothing; each level's folder lists its spare cells (`spare_cells.tsv`) |
| `make change-kit` | maps the round-to-nearest change onto the spare kit's kinds (`flow/bcu_tile/change_kit.tsv`, committed), which sizes the tile's change islands |
| `make proofs` | the equivalence proofs of the three mutants that no test can catch: two of the tile (z3, SBY) and the top's mutant 93 (SBY, results_left and command_idle) |
| `make rne-sources`, `make views-tile-rne`, `make views-top-rne` | the round-to-nearest revision's sources (the frozen ones with the patches in `eco/` applied, in `build/rne/src`), its tile ECO and its top |
| `make power-sources` | regenerates the top's IR source points in `signoff/bcu_top.common.toml` from its routed M7 straps |

Test inputs written by the project are in `tests/cases/` (made by
`model/make_cases.py`).
