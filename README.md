# Bomu-BCU

Bomu-BCU is the ModDown and basis-conversion unit of a BFV accelerator. It
converts the residues of each coefficient from a source base of up to eight
28-bit moduli, plus one redundant modulus, into up to 36 target moduli exactly
(Shenoy-Kumaresan correction) and scales them by the inverse of the source
product. It is built in ASAP7 for 1.0 GHz at the slow corner as eight
identical hardened tiles (`bcu_tile`, six 256x32 SRAMs each) and a top level
(`bcu_top`) with the register port, sequencer, broadcast path and bus slices.

![routed tile](doc/images/bcu_tile_route.png)

The routed tile (107 x 140 um): residue buffer SRAMs at the west and east
edges, the two constant banks back to back in the centre. The routed strip is
in [doc/images/bcu_top_route.png](doc/images/bcu_top_route.png).

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); integration notes are in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**.

TOP_STATUS

The tile passes its whole sign-off: every one of the 27 checks that apply,
with its figures recorded in `runs/signoff.csv` (run r07). The tile's own
scan shift simulation passes on its routed netlist (8 chains, 4,758 flops).

RTL freeze: the RTL is frozen at commit `a2160d7`. A later RTL change needs a
reason from a report, a review finding or a failing test, stated in its
commit. Coverage (100% of lines and branches at both levels) runs in CI with
the bench and the mutants.

Not done yet: the round-to-nearest revision (its ECO, its sign-off
configurations and its own figures).

Figures below come from commit `FIGURES_COMMIT` and the runs named in
[runs/runs.rst](runs/runs.rst).

TARGETS_TABLE

Known weaknesses:

- Where the MAC and reducer bounds tie, at (k, n_t) = (2, 3), (3, 4) and
  (5, 3), the block period is up to 8 cycles over the bound, within the
  interface's allowance of 24 but not exact; the (5, 3) tie is not simulated.
- The bench cannot tell apart a register port that lacks only the `reg_ack`
  guard on the response level, because the idle-state guard alone already
  refuses a stale response.
- The tile's internal assertions arm on the first edge at which `bc_reset` is
  high. After power-up that value is arbitrary, so they could arm before a
  reset has reached the tile; the top's assertions wait for four edges of
  reset, and no tile assertion has fired early in the runs so far.
- The four-state check decides on `sp_ready`, `ntt_valid`, `reg_ack` and
  `reg_err`. `scan_out` is unknown after reset in the netlists, because the
  chains end on flops without reset, and is reported but not judged.
- The route stage was corrected (rerouting the nets that slew repair splits
  before setup repair) after the tile database of r07 was built, so `make`
  rebuilds the tile from its route stage; r07's figures are from the previous
  route script.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout, Python 3 with pytest, GNU make, and the installed `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` at every level signs
the design off. The ASAP7 platform is read in place from `$FLOW_HOME`.

## Use

| Command | Does |
|---|---|
| `make test` | the checks run on every change (CI): model tests, `signoff` lock, design, bench, coverage and mutants at both levels, the tile flow through placement with its floorplan targets, and `signoff --early` at both levels |
| `make place` | synthesis, floorplan, power grid, scan and placement of both levels |
| `make` | every level to GDS and the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist and SPEF of the tile (`build/bcu_tile`) and of the top (`build/bcu_top/eco`); the SDCs are in `constraints/` |
| `make signoff` | the views above, the full sign-off at both levels, then the project's own scripts (four-state reset, scan shift, flat timing, targets) |
| `make power-sources` | regenerates the top's IR source points in `signoff/bcu_top.toml` from its routed M7 straps |

Test inputs written by the project are in `tests/cases/` (made by
`model/make_cases.py`).
