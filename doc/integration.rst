Integration notes
=================

Bomu-BCU is delivered as one hardened strip, ``bcu_top``, that contains eight
placed copies of the hardened tile ``bcu_tile``. It sits between the
scratchpad rows to the north and the NTT unit to the south, whose heights set
its own. The accelerator has four units, one per compute cluster.

Outline
-------

The strip is 913.842 x 152.010 um (6.01:1). Its height is 152 um, more than
the 115 um first assumed, because the tiles came out 1.8 times their planned
size; the scratchpad rows and the NTT unit must leave that height.

Pins
----

============ ================================================================
Edge         Pins
============ ================================================================
north        ``sp_data[32t+31:32t]`` above tile t; ``sp_valid``, ``sp_ready``
             and ``clk`` at the middle of the edge
south        ``ntt_data[32t+31:32t]`` below tile t; ``ntt_valid`` and
             ``ntt_ready`` at the middle of the edge
west         ``reg_clk``, ``reg_rst_n``, ``reg_*``, ``rst_n``, ``scan_en``,
             ``scan_in[9:0]``, ``scan_out[9:8]``
east         ``scan_out[7:0]`` at the south end, where chains 0 to 7 leave
             tile 7
============ ================================================================

Every signal pin is on the top's routing layers, at most M7.

Clocks and resets
-----------------

``clk`` is the core clock (1.0 GHz) and ``reg_clk`` the register port clock
(200 MHz). They are asynchronous. Both resets are active low, asserted
asynchronously and released inside the unit through synchronizers. Both
clocks must run while either reset is low, for the minimum times in the
interface document.

The bus budgets assumed at the unit's pins, against the mean clock arrival at
the port registers:

============== ========================================
Interface      Budget outside the unit
============== ========================================
``sp_*``       450 ps on inputs and on ``sp_ready``
``ntt_*``      400 ps on ``ntt_ready`` and on outputs
``reg_*``      2.25 ns each way
============== ========================================

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to see
5 fF.

The resets are timed from their pins: the unit takes at most 1.0 ns from a
release at ``rst_n`` or ``reg_rst_n`` to the reset pins of its synchronizers,
counted from the pin and not from the clock tree's latency.

Power
-----

The unit's supply pins are its M7 straps, 0.544 um wide, in VDD and VSS pairs
every 9.432 um (a twelfth of the tile pitch) along the strip, with one pair
centred over each tile. The IR-drop analysis assumes that the
chip's grid feeds them where its M8 straps cross, with M8 straps every 20 um
across the strip's height (eight rows of via points, at y = 6 + 20k um). A
coarser feed raises the top's share of the drop, whose limit is 1.5% of the
supply (the tile's own 1.0% comes on top).

Spare cells and the two revisions
---------------------------------

Both levels carry spare cells in their base layers from release 1.2 on: the
tile 1,144 (104 scan flops, 992 gates and hold cells of the kit's 14 kinds,
and 48 tie cells), the top 179 (14 scan flops, 154 gates and hold cells, 11
tie cells). They are named ``spare_ISLAND_KIND_N``; every gate input and
every flop's D sits on its island's tie cell, gate outputs are open, and the
spare flops are scan flops in the chains, on the clock leaves of their
neighbours. Each hand-off level's ``spare_cells.tsv`` (written by
``scripts/spare_list.py`` from the level's routed DEF) lists every spare with
its master, place, state (free or used) and, for a flop, the clock root that
its leaf hangs from.

The round-to-nearest revision is a metal-only change of the base: its tile
takes 126 of those spares and adds, removes, resizes and moves no cell, fill
included, and its top is the base top. From the sign-off's frozen check of
``bcu_tile_rne`` (runs r20 and r21), the two revisions share the base layers (every
cell in the same place), V0, and V6 to V9, M7 to M9 and the pad layer; they
differ in M1 to M6 and V1 to V5, on 232 nets. The two tops differ in no
layer of their own, only in the tiles' metal. A later change can take the
spares that remain free in either revision's list: the revision's tile
leaves 970 of its 1,096 spare gates, hold cells and flops free, among them
64 of the 96 flops on the gated clock (the change took 32) and all 8 on the
free-running clock.

Hand-off
--------

Both revisions are handed off, each in a folder of its own that holds one
folder per level and a manifest:

========== ============================== =================================
Revision   Folder                         Levels
========== ============================== =================================
base       ``build/handoff/base``         ``bcu_tile``, ``bcu_top``
rne        ``build/handoff/rne``          ``bcu_tile_rne``, ``bcu_top_rne``
========== ============================== =================================

``make handoff-base`` and ``make handoff-rne`` gather them (``make handoff``
both). They copy what the levels' stages and sign-off runs have written, write
each level's SDCs from its final layout (below), and rebuild nothing. A target
stops when an input is absent, naming every missing file, or when a report
cannot be read. It also stops when the database or GDS is not the one that the
level's sign-off run judged, or when a file that a run read (a view, an SDC or
the tile's sign-off report) has changed since.

The round-to-nearest levels keep the cell names ``bcu_tile`` and ``bcu_top``
because the revision changes no pin, and the views are named after the cell
(CELL) in both revisions. The tile's abstract and Liberty are for the cluster
owner, who places the strip as one block.

======================= ============================================ ==========================
View                    File in the level's folder                   Run
======================= ============================================ ==========================
routed database         ``CELL.odb``                                 final stage
GDS                     ``CELL.gds``                                 final stage
LEF abstract            ``CELL.lef``                                 view stage
Liberty                 ``CELL_SS.lib``, ``CELL_TT.lib``,            view stage (SS and FF are
                        ``CELL_FF.lib``                              estimates)
netlist                 ``CELL.v``                                   sign-off run
SPEF                    ``CELL_SS.spef``, ``CELL_TT.spef``,          sign-off run
                        ``CELL_FF.spef``
SDC                     ``CELL_MODE_CORNER.sdc``, six in all         hand-off target
SDC check               ``timing/sdc_check.txt``                     hand-off target
worst setup paths       ``timing/MODE_CORNER_setup.rpt``             sign-off run (SS and FF
                                                                     are estimates)
worst hold paths        ``timing/MODE_CORNER_hold.rpt``              sign-off run (SS and FF
                                                                     are estimates)
IR drop                 ``ir/VDD.log``, ``ir/VSS.log``, node         sign-off run (estimates)
                        voltages and source currents
                        (``ir/NET.voltage.csv``,
                        ``ir/NET.current.csv``)
summary                 ``summary.txt``                              hand-off target
spare cells             ``spare_cells.tsv``                          hand-off target, from the
                                                                     final stage's DEF
======================= ============================================ ==========================

The stages and runs of each level:

================ ================================== ========================== ==================
Level            Final and view stages              Sign-off run               Hand-off target
================ ================================== ========================== ==================
``bcu_tile``     ``final-tile``, ``views-tile``     ``build/so_tile_full``     ``handoff-base``
``bcu_top``      ``final-top``, ``views-top``       ``build/so_top_full``      ``handoff-base``
``bcu_tile_rne`` ``final-tile-rne``,                ``build/so_tile_rne_full`` ``handoff-rne``
                 ``views-tile-rne``
``bcu_top_rne``  ``final-top-rne``,                 ``build/so_top_rne_full``  ``handoff-rne``
                 ``views-top-rne``
================ ================================== ========================== ==================

The databases and views of release 1.2 come from one run, r21: ``make
release RUN=r21`` from a clean checkout of commit ``c2a9886`` with an empty
build folder at 8 threads, which rebuilt every level and signed all four off
with ``--release`` (record ``runs/r21_release.rst``):

================ ======= ============================================ =========================
Level            Run     Verdict                                      Commit
================ ======= ============================================ =========================
``bcu_tile``     r21     SIGNOFF PASS, 28 checks, record compared     ``c2a9886``
                         (lock compared in a run of its own)
``bcu_top``      r21     SIGNOFF PASS, 30 checks, record compared     ``c2a9886``
``bcu_tile_rne`` r21     SIGNOFF PASS, 29 checks, record compared     ``c2a9886``
                         (lock compared in a run of its own)
``bcu_top_rne``  r21     SIGNOFF PASS, 31 checks, record compared     ``c2a9886`` (database of
                                                                      ``bcu_top``, same run)
================ ======= ============================================ =========================

Each hand-off folder's summaries and ``manifest.tsv`` name the run (r21) and
the commit that gathered them (``c2a9886``, clean tree); the summaries are
also in ``runs/r21_handoff_summaries.txt``. The tile files of r21 equal those
of the working build r20 byte for byte; the top's differ in wiring only.

Release 1.1 came from run r19, a clean checkout of commit ``ef6cb5d``:
SIGNOFF PASS at all four levels with ``--release`` (29, 30, 30 and 31
checks; record ``runs/r19_release.rst``, summaries
``runs/r19_handoff_summaries.txt``). The flow of release 1.1 repairs
hold at its cause and has two stages more than 1.0's: the tile's hold repair
on extracted wires (``hold-tile``) and the top's repair after its timing
stage (``repair-top``); ``final-tile`` and ``final-top`` read their
databases.

Release 1.0 came from run r15, a clean checkout of commit ``4c3ca5a`` (its
flow is kept at ``5f5fae1``): SIGNOFF PASS at all four levels with
``--release`` (record ``runs/r15_release.rst``, summaries
``runs/r15_handoff_summaries.txt``).

The summary gives the worst setup slack (WNS), the total negative setup slack
(TNS) and the worst hold slack of every mode and corner, the startpoint and
endpoint of each worst path, the worst IR drop of each net, and the verdict
line of the sign-off run with its folder. WNS and hold are read from the path
reports. TNS adds up the negative slack of every endpoint that the run's timer
listed, since the path reports hold only the five worst paths of each group.
``manifest.tsv`` lists every file with its size, SHA-256 and source, the
commit of the checkout that gathered it, whether that working tree was
clean, and the run that built the levels (``RUN``, which ``make release``
requires; ``--`` outside a release). The first lines of each summary say
the same. A hand-off for release must be gathered from a clean checkout.

A path into a latch is timed to the latch's opening edge. When the data
arrives later, the latch borrows the difference from the path that it
launches, and the slack of the path into the latch reads 0. The top's
functional WNS at every corner is of this kind. Its worst paths run from a
tile's ``scan_out`` pin to the scan lockup latch (``DLLx2``, open while
``clk`` is low) that feeds the next tile. In r19 the data from ``u_tile2``
reaches ``scan_lockup_2_6`` after the latch opens: it borrows 136.8 ps at SS
and 2.8 ps at TT, and nothing at FF, where the path keeps +83.0 ps. The paths
that these latches launch into the next tile keep at least 249.3 ps at SS and
382.8 ps at TT. The top's worst functional setup path that ends at no latch
is ``u_sequencer/access_address[10]`` to ``command_valid`` at SS, with 17.3
ps, and the one to ``sp_ready`` at TT and FF, with 168.2 and 240.0 ps. In
release 1.0 (r15) the data reached ``scan_lockup_5_6`` 7.7 ps before the
latch opened at TT, which its summary showed as +7.7 ps of setup.

``fakeram7_256x32`` has a typical Liberty view only, and the SDCs derate its
arcs by 10% each way. Every timing figure at SS and FF, and the Liberty views
at those corners, rest on that derated view and are estimates. The IR drop
takes the SRAMs' power from the same view and is an estimate too.

The sign-off run extracts each level once with the kit's single set of rules,
and the three SPEF files of a level are identical.

Hand-off SDCs
~~~~~~~~~~~~~

The SDCs in ``constraints/`` count every port delay from the mean clock
arrival at the level's registers. They take it from ``at_mean_arrival``,
which is defined in a file of the installed sign-off command. After the clock
tree is built, that call names the register whose clock arrival is nearest the
mean at the session's corner as a reference pin. The timer then adds that
register's clock arrival to each input delay and subtracts it from each output
delay, the late arrival for ``-max`` and the early one for ``-min``. The
register and its arrival differ from corner to corner, so no single file with
plain numbers can be exact.

The hand-off target therefore writes one SDC for each mode and corner,
``CELL_MODE_CORNER.sdc``. ``scripts/handoff_sdc.tcl`` opens the final layout
in openroad with the sign-off run's SPEF and Liberty of that corner, reads the
SDC from ``constraints/`` as the sign-off run does, and measures the reference
register's arrivals. It then copies the SDC line by line. The helper's
``source`` line becomes ``set_propagated_clock [all_clocks]`` and
``set_operating_conditions -analysis_type on_chip_variation``, which the
sign-off run sets outside its SDCs. Each port delay that counts from a clock
arrival becomes a plain delay on the clock, with the arrival folded in, and a
comment names the register and gives both arrivals. Every other line,
exceptions and their reasons included, is copied unchanged. The script stops
on any other use of the helper.

The target then times the final layout once more with each hand-off SDC and
compares every figure with the session that read the sign-off SDC: the worst
setup and hold slack, the slack of every port and the worst slack of every
endpoint. They must agree to within 0.01 ps, and the sign-off SDC's worst
slacks must equal those of the run's ``report.json``. ``timing/sdc_check.txt``
holds the table. Before it accepts the comparison, the target raises one
single-port ``-max`` delay by 1 ps in a copy of the tile's functional SDC at
TT and requires the comparison to fail at that port. A hand-off SDC holds no
``source``, ``at_mean_arrival`` or reference pin, and the target stops if one
does. Each revision's target runs 25 openroad sessions, ``THREADS`` at a time,
in about 5 minutes with three.

Recovery, removal and clock-gating checks must be enabled in the integrator's
timer, as they are in the sign-off run. The kit's ICG cells carry a ``when``
condition on the ``CLK`` to ``GCLK`` fall arc. With ``scan_en`` held at 1,
OpenSTA then disables the unconditional rise arc, and the registers behind the
tile's clock gate get no rising clock in shift mode. The sign-off run times
with its own copy of the kit's sequential libraries without that condition
(``liberty/`` in the run folder), and the hand-off target reads the same
copies. A timer that reads the kit's libraries as they are must do the same.
