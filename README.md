# Bomu-BCU

Bomu-BCU is the ModDown and basis-conversion unit of a BFV accelerator. It
converts the residues of each coefficient from a source base of up to eight
28-bit moduli, plus one redundant modulus, into up to 36 target moduli exactly
(Shenoy-Kumaresan correction) and scales them by the inverse of the source
product. It is built in ASAP7 for 1.0 GHz at the slow corner as eight
identical hardened tiles (`bcu_tile`, six 256x32 SRAMs each) and a top level
(`bcu_top`) with the register port, sequencer, broadcast path and bus slices.

![routed strip](doc/images/bcu_top_route.png)

The routed strip of run r12 (913.8 x 152.0 um, drawn by `flow/lib/gds.py`):
eight tiles between the north and south bands that hold the bus slices and
the broadcast stages, and the west block with the register port and the
sequencer. The routed tile of run r07 is in
[doc/images/bcu_tile_route.png](doc/images/bcu_tile_route.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes are in
[doc/integration.rst](doc/integration.rst) and the review tables in
[doc/design_review.rst](doc/design_review.rst).

## Status

The base revision (`bcu_tile`, `bcu_top`) is signed off: one `make signoff`
run (r12) gives SIGNOFF PASS at both levels, the tile with 29 checks and the
top with 30, each with `record` compared against `runs/signoff.csv`, and the
project's own scripts pass on that run's netlists: four-state reset, scan
shift through the tile's 8 chains and the top's 10 (41,235 flops), flat
timing in func and shift at SS and FF, and the targets. `signoff/pending` is
empty. The round-to-nearest revision (`bcu_tile_rne`, `bcu_top_rne`) is
specified, reviewed, modelled and patched (RTL and testbench in `eco/`), and
its bench passes at both levels. Its tile ECO (`flow/bcu_tile/eco.tcl`, run
r13) adds 121 cells and removes 28 (149 of the 200 allowed) and passes 29
checks of its whole sign-off, equivalence and the frozen check included,
with `record` failing only because its figures are not yet recorded.
`bcu_top_rne`, the revision's own scripts, the hand-off folder and release
1.0 are not done, so that revision is **not signed off**.

What r12 changed (record `runs/r12_tile_views.rst`): the tile's Liberty
views now carry the 5% derates in their setup and hold arcs, are written at
the slew the top is held to (100 ps at every tile input, a `max_transition`
of the view), and the fast view times each output's earliest path. On the
r11 netlists the old views were up to 93 ps optimistic against flat timing;
on the rebuilt top the views are nowhere optimistic for setup at the tile
inputs, and the path that missed by 27.3 ps in r11 has +64.4 ps flat. The
top's synthesis no longer leaves cells that drive nothing (43 in r11), and
the top has 23,146 cells (27,488 in r11).

RTL freeze: the RTL is frozen at commit `a2160d7`; since then only
assertions were added, which leave both levels' synthesized netlists
byte-identical. Coverage is 100% of lines and branches at both levels.

Figures below come from run r12, built by the Makefile's stages from the
flow files of commit `65f9b27`, at which `make signoff` ran (tile of r07, unchanged, signed off again in
r12).

| Target | Specification | `bcu_tile` / `bcu_top` (r12) | `_rne` revision |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.000 ns | tile setup +60.7 ps; top met at every corner and mode (worst a lockup latch that borrows; flop to flop +34.0 ps); flat 0 ps (latch), TNS 0, in every mode at SS and FF | not signed off |
| hold, 8 ps uncertainty, SS and FF | no negative slack | tile +14.0 ps (FF); top +11.3 ps (FF), +37.8 ps (SS); flat +8 ps (func FF), +11 ps (shift FF) | not signed off |
| register port | 200 MHz, 2.25 ns each way | in the SDC; met at both levels | -- |
| scratchpad input / NTT output delays | 450 ps / 400 ps | in the SDC; met (`ntt_ready` to `ntt_data` +27.6 ps at SS) | -- |
| outline | about 6:1 | 913.8 x 152.0 um, 6.01:1 | unchanged |
| tile utilization | 52% | 52.0% at the floorplan, 50.8% placed, 56.0% routed | -- |
| channels between tiles | at most 12 um | 6.05 um | unchanged |
| routing layers | tile M6, top M7 | within them (sign-off routing check) | -- |
| SLVT share | at most 28% of cells | tile 0.09%, top 1.9%, unit 0.19% | -- |
| static IR drop, 1.5 mW per SRAM | 2.5% per rail | tile 0.49%, top 1.02% (VDD); summed 1.51% VDD, 1.49% VSS | -- |
| port skew / clock-pin slew | 50 ps / 60 ps at TT | top 17.9 ps / 39.9 ps; tile 11.0 ps / 24.9 ps | -- |
| latency, final accumulate to `ntt_data` | at most 13 cycles | 10, asserted in the RTL on every residue | unchanged (bench) |
| throughput, 2^16 coefficients, k = 4, n_t = 24 | at most 600,000 cycles | 589,948 | 589,948 with ROUND set (bench) |
| late change | at most 200 cells a tile added or moved | -- | 121 added, 28 removed, 0 moved (149); tile setup +40.6 ps, hold +4.7 ps (FF), r13 |
| power, sustained workload | (no target) | tile 47.1 mW; top 387.0 mW with the eight tiles (SRAM power from their typical-only model, an estimate) | -- |
| cells | 26,000 a tile, 14,000 top (planned) | 53,171 a tile routed (47,124 at synthesis), 23,146 top routed (13,764 at synthesis) | -- |
| DRC | no class beyond a stock block's | tile 10,440 and top 116,971 markers, all of rules that stock blocks break too (top by rule in the r12 record) | -- |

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
- The round-to-nearest tile has only 4.7 ps of hold at FF on two of its new
  scan paths, which flat timing inside a block may read a few ps worse.
- 94.7% of the tile's 6,320 hold buffers are on scan paths; ordering the
  chains by clock leaf would save 531 of them, so the tile was not rebuilt
  for it.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and the installed `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` at every level signs
the design off. The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

| Command | Does |
|---|---|
| `make test` | the checks run on every change (CI): model tests, `signoff` lock, design, bench, coverage and mutants at both levels, lock, design and bench of `bcu_tile_rne`, the tile flow through placement with its floorplan targets, and `signoff --early` at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make` | every level to GDS and the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of the tile (`build/bcu_tile`) and of the top (`build/bcu_top/eco`); the SDCs are in `constraints/` |
| `make signoff` | the views above, the tile's full sign-off, then the top's, then the project's own scripts (four-state reset, scan shift, flat timing, targets); a scan shift simulation is kept while its netlists keep their content |
| `make proofs` | the two equivalence proofs of mutants that no test can catch (z3, SBY) |
| `make rne-sources`, `make synth-tile-rne` | the round-to-nearest revision's sources (the frozen ones with the patches in `eco/` applied, in `build/rne/src`) and its synthesized tile |
| `make power-sources` | regenerates the top's IR source points in `signoff/bcu_top.toml` from its routed M7 straps |

Test inputs written by the project are in `tests/cases/` (made by
`model/make_cases.py`).
