r14: the round-to-nearest revision at both levels
=================================================

The tile's ECO of r13 left two of its new scan paths with 4.7 ps of hold at
FF, and flat timing reads hold inside a block a few ps worse than the block
alone. ``flow/bcu_tile/eco.tcl`` now repairs the paths through the new cells
to a hold margin of 12 ps on global-route parasitics (it repaired only below
zero before). The ECO ran again from the routed base tile by ``make
views-tile-rne`` (28 minutes at 8 threads) and added four hold buffers on the
new scan nets:

::

  eco: paths through the new cells, setup 253.2 ps, hold 5.6 ps, 0 pins over their slew or capacitance limit
  [INFO RSZ-0032] Inserted 4 hold buffers.
  eco: after repair, setup 253.2 ps, hold 13.3 ps, 0 pins over their slew or capacitance limit
  eco: 125 cells added, 28 removed, 0 resized, 0 moved, 153 of 200
  eco: 0 markers from the router

The revision's top, ``bcu_top_rne``, is the base top's routed database with
the revised tile in its GDS and views. The tile's abstract of the revision is
byte-identical to the base's, and the top's synthesis from the patched RTL is
byte-identical to the base's (the tile is a black box there), so no top ECO
was needed. ``make views-top-rne`` copies the base top's database, checks the
two abstracts with ``cmp``, merges the revised tile's GDS and writes the
top's views against the revised tile's Liberty.

Sign-off
--------

``bcu_tile_rne`` (``signoff run signoff/bcu_tile_rne.toml --record``): SIGNOFF
PASS, 29 checks, its 16 figures written to ``runs/signoff.csv``. Frozen check:
125 cells added, 28 removed, 0 resized, 0 moved (153 against the goal of
200); equivalence against the patched RTL's synthesis 6 of 6; DRC 0 beyond
10,437 stock markers; IR drop 0.50%; power 47.2 mW.

``bcu_top_rne``: the first run (with ``--record``, which wrote its 16 figures)
passed 28 checks and failed two. The frozen table started from the base's
routed database, which is the revision's database byte for byte, and signoff
refuses a start that is the final layout itself (``error run: frozen.start is
the final layout itself``), so the 200-cell goal had no figure either. The
start is now the base's routed DEF, from the same final stage, and the frozen
check passes alone (6 of 6 items, ``eco_cells = 0``). The next whole run
passed 30 checks and failed ``record`` on the one figure that the first run
could not write (``eco_cells``), which a run of the frozen check and the goals
with ``--record`` then wrote. The last whole run (commit ``386ee3b``) gave
SIGNOFF PASS, 31 checks, with the record compared.

=========== ======== ============ ============ ============ ============
Level       Mode     SS setup     SS hold      FF setup     FF hold
=========== ======== ============ ============ ============ ============
tile_rne    func     +51.6 ps     +35.3 ps     +362.1 ps    +12.7 ps
tile_rne    shift    +4.190 ns    +35.3 ps     +4.337 ns    +12.7 ps
top_rne     func     0 (latch)    +37.8 ps     +91.7 ps     +11.5 ps
top_rne     shift    +506 ps      +37.8 ps     +703 ps      +11.5 ps
=========== ======== ============ ============ ============ ============

At the top, the worst setup path at SS is a lockup latch that borrows, as in
the base. The revision's top reads its tiles' power from the revised tile's
run: 388.3 mW (base 387.0 mW), IR drop 1.03% (base 1.02%).

Own scripts
-----------

Run on the revision's netlists and databases (``make own-checks-rne``, here
stage by stage on the first top run's folder, whose netlist and parasitics
are those of the database that both runs judge):

- four-state reset: PASS in RTL (the patched sources) and in the netlists,
  300 samples, no judged output unknown;
- scan shift (Verilator): tile 8 chains, 4,790 flops (the base has 4,758),
  PASS; top 10 chains, 41,491 flops, 4,872 shift cycles, PASS in 321 s;
- flat timing with the revised tile:

  ====== ===================== =====================
  Mode   SS setup / hold       FF setup / hold
  ====== ===================== =====================
  func   0 (latch) / +31 ps    +79 ps / +7 ps
  shift  +506 ps / +38 ps      +703 ps / +12 ps
  ====== ===================== =====================

  The worst hold at FF is the top's own input path from ``sp_data[225]``
  into its input slice (6.8 ps), not a path of the change;
- targets: 9 met (tile routed 56.1%, SLVT 0.09%, 1.94% and 0.19%, IR drop
  summed 1.53% on VDD and 1.51% on VSS).

Build cache
-----------

``flow/bcu_top/setup.tcl`` gained ``TILE_VIEWS``, which the base stages leave
unset. Its new content invalidated the stamps of the base top's floorplan,
placement, clock tree, route and timing stages. Each old stamp was first
found equal to the hash of the stage's inputs with the previous
``setup.tcl``, and the stamps were then renewed without rebuilding those
stages (about 2.7 hours). A run from a clean checkout rebuilds them from the
committed files.

``make handoff`` then gathered both revisions' folders (62 files each,
summaries in ``runs/r14_handoff_summaries.txt``) from a working tree with
uncommitted documents. A clean-checkout ``make signoff`` of both revisions,
the release run, has not been completed.
