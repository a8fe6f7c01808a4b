# Bomu-BCU, release 1.0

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

The routed strip (913.8 x 152.0 um, drawn by `flow/lib/gds.py` from run
r12, whose top DEF the release run rebuilt byte for byte): eight tiles
between the north and south bands that hold the bus slices and the broadcast
stages, and the west block with the register port and the sequencer. The
routed tiles are in [doc/images/bcu_tile_route.png](doc/images/bcu_tile_route.png)
and [doc/images/bcu_tile_rne_route.png](doc/images/bcu_tile_rne_route.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes and the hand-off
table are in [doc/integration.rst](doc/integration.rst) and the review tables
in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.0 is signed off: one `make release` (`make signoff` at the
release bars, then `make handoff`) from a clean checkout of commit `4c3ca5a`
with an empty build folder rebuilt every level to GDS, the round-to-nearest
ECO and the top's timing stage included, and gave SIGNOFF PASS at all four
levels with nothing pending (run r15, record `runs/r15_release.rst`, 5 h
25 min at 8 threads).

| Level | Verdict (`signoff run --release`, r15) | Own scripts (r15) |
|---|---|---|
| `bcu_tile` | SIGNOFF PASS, 29 checks, record compared | scan shift pass |
| `bcu_top` | SIGNOFF PASS, 30 checks, record compared | four-state, scan shift, flat timing, targets pass |
| `bcu_tile_rne` | SIGNOFF PASS, 30 checks, record compared | scan shift pass |
| `bcu_top_rne` | SIGNOFF PASS, 31 checks, record compared | four-state, scan shift, flat timing, targets pass |

Closed: both revisions at both levels, the round-to-nearest revision's
specification, review (N1 to N7 in the design review), model, patched RTL and
bench, the tile ECO (125 cells added, 28 tie cells removed, none moved or
resized: 153 of the 200 allowed; the top unchanged) and the hand-off folders
of both revisions (`build/handoff/base`, `build/handoff/rne`; summaries in
`runs/r15_handoff_summaries.txt`). `signoff/pending` is empty.

Open: nothing that the sign-off or the project's scripts fail. The known
weaknesses below stand; the SS and FF timing, the Liberty views at those
corners and the IR drop are estimates, because the SRAM has a typical view
only.

RTL freeze: the base RTL is frozen at commit `a2160d7`; since then only
assertions were added, which leave both levels' synthesized netlists
byte-identical. The revision's RTL is the frozen RTL with the patch in
`eco/`. Coverage is 100% of lines and branches at both levels in both
revisions.

Figures below come from the release run r15 at commit `4c3ca5a` (its
sign-off reports and own scripts). Its rebuilt DEFs equal those of r12
(base) and r14 (revision) byte for byte; three figures were read from those
runs' reports of the same layouts and not again: the tile's utilization at
the floorplan, the top's worst flop-to-flop path and the `ntt_ready` to
`ntt_data` path.

| Target | Specification | `bcu_tile` / `bcu_top` (r15) | `bcu_tile_rne` / `bcu_top_rne` (r15) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns | tile setup +60.7 ps; top met in every mode and corner (worst a lockup latch that borrows; flop to flop +34.0 ps); flat 0 ps (latch), TNS 0, in every mode at SS and FF | tile +51.6 ps; top as the base (latch 0 ps); flat 0 ps (latch), TNS 0 |
| hold, 8 ps uncertainty, SS and FF | no negative slack | tile +13.9 ps (FF); top +11.3 ps (FF), +37.8 ps (SS); flat +8 ps (func FF), +11 ps (shift FF) | tile +12.7 ps (FF); top +11.5 ps (FF), +37.8 ps (SS); flat +7 ps (func FF), +12 ps (shift FF) |
| register port | 200 MHz, 2.25 ns each way | in the SDC; met at both levels | met (same SDC) |
| scratchpad input / NTT output delays | 450 ps / 400 ps | in the SDC; met (`ntt_ready` to `ntt_data` +27.6 ps at SS) | met (same SDC) |
| outline | about 6:1 | 913.8 x 152.0 um, 6.01:1 | unchanged |
| tile utilization | 52% | 52.0% at the floorplan, 50.8% placed, 56.0% routed | 56.1% routed |
| channels between tiles | at most 12 um | 6.05 um | unchanged |
| routing layers | tile M6, top M7 | within them (sign-off routing check) | within them |
| SLVT share | at most 28% of cells | tile 0.09%, top 1.9%, unit 0.19% | tile 0.09%, top 1.94%, unit 0.19% |
| static IR drop, 1.5 mW per SRAM | 2.5% per rail | tile 0.49%, top 1.02% (VDD); summed 1.51% VDD, 1.49% VSS | tile 0.50%, top 1.03%; summed 1.53% VDD, 1.51% VSS |
| port skew / clock-pin slew | 50 ps / 60 ps at TT | top 17.9 ps / 39.9 ps; tile 11.0 ps / 24.9 ps | top 17.9 ps / 39.9 ps; tile 12.2 ps / 25.0 ps |
| latency, final accumulate to `ntt_data` | at most 13 cycles | 10, asserted in the RTL on every residue | unchanged (bench) |
| throughput, 2^16 coefficients, k = 4, n_t = 24 | at most 600,000 cycles | 589,948 | 589,948 with ROUND set (bench) |
| late change | at most 200 cells a tile added or moved | -- | 125 added, 28 removed, 0 moved or resized (153); top unchanged (0) |
| power, sustained workload | (no target) | tile 47.1 mW; top 387.0 mW with the eight tiles (SRAM power from their typical-only model, an estimate) | tile 47.2 mW; top 388.3 mW (estimate, as the base) |
| cells | 26,000 a tile, 14,000 top (planned) | 53,171 a tile routed (47,124 at synthesis), 23,146 top routed (13,764 at synthesis) | 53,268 a tile (47,181 at synthesis), top 23,146 |
| DRC | no class beyond a stock block's | tile 10,440 and top 116,971 markers, all of rules that stock blocks break too (top by rule in the r12 record) | tile 10,437 and top 116,803 stock markers, 0 beyond them |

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
  hold at the tile's outputs (median 27 ps at SS, where flat timing has
  55 ps to spare) and the fast view for setup at them. Flat timing judges
  both.
- The four-state check decides on `sp_ready`, `ntt_valid`, `reg_ack` and
  `reg_err`. `scan_out` is unknown after reset in the netlists, because the
  chains end on flops without reset, and is reported but not judged.
- The top's route stage needs about 100 global-route iterations in the
  4.9 um bands, which detours the clock trunks; the timing stage routes
  every net again before it balances the clock.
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
- The SDCs read the mean clock arrival at the port registers through
  `at_mean_arrival`, which they source from the installed `signoff`
  command, so a timer elsewhere needs that file.
- `bcu_top_rne`'s frozen check starts from the base top's routed DEF, because
  its database is a byte copy of the base's, which signoff refuses as a start.
- 94.7% of the tile's 6,320 hold buffers are on scan paths; ordering the
  chains by clock leaf would save 531 of them, so the tile was not rebuilt
  for it.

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
