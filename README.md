# Bomu-BCU, release 1.1

Bomu-BCU is the ModDown and basis-conversion unit of a BFV accelerator. It
converts the residues of each coefficient from a source base of up to eight
28-bit moduli, plus one redundant modulus, into up to 36 target moduli exactly
(Shenoy-Kumaresan correction) and scales them by the inverse of the source
product. It is built in ASAP7 for 1.0 GHz at the slow corner as eight
identical hardened tiles (`bcu_tile`, six 256x32 SRAMs each) and a top level
(`bcu_top`) with the register port, sequencer, broadcast path and bus slices.
Two revisions ship: the base and the round-to-nearest revision
(`bcu_tile_rne`, `bcu_top_rne`), whose ROUND bit starts each accumulation
from a per-limb constant; its tile is an ECO on the routed base tile.

![routed strip](doc/images/bcu_top_route.png)

The routed strip (913.8 x 152.0 um, drawn by `flow/lib/gds.py` in the
release run r19): eight tiles between the north and south bands that hold
the bus slices and the broadcast stages, and the west block with the
register port and the sequencer. The routed tiles of the same run are in
[doc/images/bcu_tile_route.png](doc/images/bcu_tile_route.png) and
[doc/images/bcu_tile_rne_route.png](doc/images/bcu_tile_rne_route.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes and the hand-off
table are in [doc/integration.rst](doc/integration.rst) and the review tables
in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is the signed-off release. The release run r19 (`make release
RUN=r19`, record `runs/r19_release.rst`) was made from a clean checkout of
commit `ef6cb5d` with an empty build folder at 8 threads: it rebuilt every
level to GDS and gave SIGNOFF PASS at all four levels with `--release`,
nothing pending, every own script passing for both revisions, and gathered
the hand-off folders, which name the run and the commit. The timing stage
had left a stray congestion report in the checkout, so the hand-off was
gathered again in the same checkout once it was deleted (clean tree,
nothing rebuilt; the record says how). Release 1.0 is built from commit
`5f5fae1` (run r15, record `runs/r15_release.rst`).

| Level | Verdict (`signoff run --release`) | Run |
|---|---|---|
| `bcu_tile` | SIGNOFF PASS, 29 checks, record compared | r19 |
| `bcu_top` | SIGNOFF PASS, 30 checks, record compared | r19 |
| `bcu_tile_rne` | SIGNOFF PASS, 30 checks, record compared | r19 |
| `bcu_top_rne` | SIGNOFF PASS, 31 checks, record compared | r19 |
| own scripts, both revisions | four-state reset, scan shift (tile 4,758 and 4,790 flops, top 41,235 and 41,491), flat timing and targets pass | r19 |

Release 1.1 recovers the hold buffers of 1.0 and their area at their cause,
with no change to the RTL, outline, macros, pins, clocks, constraints or
functions. Closed in 1.1: hold repair at its cause (measured in r16; hold
buffers 6,320 to 355 a tile and 7,170 to 1,422 at the top), the locked area
goals (tile 6,437.1 um2, goal 6,700; top 2,606.8 um2, goal 2,850), a
round-to-nearest ECO that routes only its own nets (353 nets rerouted
against 32,558 in 1.0, goal 1,000), self-contained hand-off SDCs per level,
mode and corner (checked against the sign-off SDCs), and the hand-off
summary naming each worst path. Nothing is pending (`signoff/pending` is
empty); what remains weak is listed below.

RTL freeze: the base RTL is frozen at commit `a2160d7`; since then only
assertions were added, which leave both levels' synthesized netlists
byte-identical. The revision's RTL is the frozen RTL with the patch in
`eco/`. Coverage is 100% of lines and branches at both levels in both
revisions.

Figures below come from the release run r19 (commit `ef6cb5d`) and its
sign-off reports and own scripts; 1.0's come from r15. The commits after
`ef6cb5d` change documents, run records, the layout picture and the name of
one congestion report in the top's timing stage (below), nothing else.

| Target | Specification | base: `bcu_tile` / `bcu_top` (r19) | round-to-nearest: `bcu_tile_rne` / `bcu_top_rne` (r19) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns | tile setup +51.1 ps; top met in every mode and corner (worst a lockup latch that borrows, 0 ps at SS and TT; flop to flop +17.3 ps at SS); flat 0 ps (latch), TNS 0, in every mode at SS and FF | tile +49.6 ps; top as the base (latch 0 ps; flop to flop +17.3 ps); flat 0 ps (latch), TNS 0 |
| hold, 8 ps uncertainty, SS and FF | no negative slack | tile +9.8 ps (FF), +36.8 ps (SS); top +10.1 ps (FF), +21.1 ps (SS); flat +5 ps (func FF), +10 ps (shift FF) | tile +9.7 ps (FF), +33.1 ps (SS); top +10.1 ps (FF), +21.1 ps (SS); flat +5 ps (func FF), +10 ps (shift FF) |
| register port | 200 MHz, 2.25 ns each way | in the SDC; met at both levels | met (same SDC) |
| scratchpad input / NTT output delays | 450 ps / 400 ps | in the SDC; met | met (same SDC) |
| outline | about 6:1 | 913.8 x 152.0 um, 6.01:1 | unchanged |
| tile utilization | 52% | 52.0% at the floorplan, 50.8% placed, 52.4% routed | 52.6% routed |
| channels between tiles | at most 12 um | 6.05 um | unchanged |
| routing layers | tile M6, top M7 | within them (sign-off routing check) | within them |
| SLVT share | at most 28% of cells | tile 0.10%, top 2.0%, unit 0.19% | tile 0.10%, top as the base |
| static IR drop, 1.5 mW per SRAM | 2.5% per rail | tile 0.48%, top 1.01% (VDD); summed 1.49% VDD, 1.48% VSS | tile 0.48%, top 1.02%; summed 1.50% VDD, 1.49% VSS |
| port skew / clock-pin slew | 50 ps / 60 ps at TT | tile 11.6 ps / 22.8 ps; top 16.7 ps / 38.4 ps | tile 11.5 ps / 23.0 ps; top as the base |
| latency, final accumulate to `ntt_data` | at most 13 cycles | 10, asserted in the RTL on every residue | unchanged (bench) |
| throughput, 2^16 coefficients, k = 4, n_t = 24 | at most 600,000 cycles | 589,948 | 589,948 with ROUND set (bench) |
| late change | at most 200 cells a tile added or moved | -- | 128 added (121 of the change, 7 hold buffers), 28 removed, 0 moved or resized (156); 353 nets rerouted, clock nets only where a new flop joined a leaf (1.0 cleared and rerouted every net of the tile, clock nets included: 32,558); top unchanged |
| cell area (locked goal) | tile 6,700 um2, top 2,850 um2 | tile 6,437.1 um2, top 2,606.8 um2 | tile 6,456.2 um2, top as the base |
| DRC | no class beyond a stock block's | tile 10,414 and top 115,872 markers, all of rules that stock blocks break too | tile 10,424 and top 115,841, all of rules that stock blocks break too |

What changed from release 1.0 (r15) to release 1.1 (r19):

| Figure | 1.0 (r15) | 1.1 (r19) |
|---|---|---|
| hold buffers, tile / top | 6,320 / 7,170 | 355 / 1,422 |
| cells, tile / top | 53,171 / 23,146 | 47,206 / 17,394 |
| cell area, tile / top | 6,876.9 / 3,051.7 um2 | 6,437.1 / 2,606.8 um2 |
| power, sustained workload, tile / top with tiles | 47.07 / 387.0 mW | 46.64 / 383.3 mW |
| setup at SS, tile / top | +60.7 ps / 0 (latch) | +51.1 ps / 0 (latch); flop to flop +17.3 ps (+34.0 in 1.0) |
| hold at FF, tile / top | +13.9 / +11.3 ps | +9.8 / +10.1 ps |
| top global route | 74 extra iterations, no overflow | 43, no overflow (a fifth of each layer kept for the router) |
| top clock insertion, SS (the flow's last report) | 414 to 723 ps | 396 to 704 ps |
| stage times at 8 threads in the release run, tile route / top route / top timing stage | 35 / 54 / 114 min | 19 (+26 hold stage) / 26 / 74 (+25 repair stage) min; alone in r17 and r18: 17 (+21) / 17 / 55 (+27) |
| release run, clean checkout to hand-off | 5 h 25 min (shared machine) | 4 h 40 min |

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
- The top's timing stage still routes every net again before it balances
  the clock, and its leaf balance adds delay stages in every pass (30, 16
  and 17 in r18, 30, 16 and 17 in r19) without settling.
- The top's timing stage extracts in the session that routes; its last
  report read +10.0 ps of hold at FF in r19 (+9.9 in r18), where an
  extraction of the written database in a session of its own read -2.3 ps. The repair stage after it
  reads the written database.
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
- The top's chains are not ordered by clock leaf; by r16's count that is
  worth at most 175 buffers.
- Hold is repaired to smaller margins than in 1.0, so its slack is smaller:
  tile +9.8 ps at FF (+13.9 in 1.0), top +10.1 ps (+11.3), flat timing +5 ps
  at func FF (+8). The top's worst path between flops lost setup too, +17.3
  ps at SS against +34.0 ps.
- The top's timing stage does not repeat byte for byte: in r19 its second
  detailed route ended with 1 um more wire and 12 more vias than r18's from
  the same input, at the same thread count and with the same marker counts,
  and its final DEF differs from r18's (the same 17,394 cells and 1,422 hold
  buffers; hold at FF +10.1 against +10.0 ps). Every stage before it and
  every tile stage repeated byte for byte.
- The top's timing stage wrote the congestion report of its incremental
  global route into the checkout's root under a file name of one control
  character (r18, r19). `flow/lib/timing_eco.tcl` now names that report;
  the change came after the release run and is not part of its commit
  `ef6cb5d`, and it has not yet been run through a whole timing stage.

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
| `make signoff` | the above, the four whole sign-off runs (each tile before its top, the two revisions side by side), each revision's own scripts (four-state reset, scan shift, flat timing, targets) after its top's run, then the hand-off folders |
| `make release` | `make signoff` at the release bars (`signoff run --release`), for a clean checkout |
| `make handoff` | gathers `build/handoff/base` and `build/handoff/rne` from the built levels and their sign-off runs, rebuilding nothing |
| `make proofs` | the equivalence proofs of the three mutants that no test can catch: two of the tile (z3, SBY) and the top's mutant 93 (SBY, results_left and command_idle) |
| `make rne-sources`, `make views-tile-rne`, `make views-top-rne` | the round-to-nearest revision's sources (the frozen ones with the patches in `eco/` applied, in `build/rne/src`), its tile ECO and its top |
| `make power-sources` | regenerates the top's IR source points in `signoff/bcu_top.common.toml` from its routed M7 straps |

Test inputs written by the project are in `tests/cases/` (made by
`model/make_cases.py`).
