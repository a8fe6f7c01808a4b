r22: release 1.2 timed at 0.909 ns
==================================

Release 1.2 as routed and extracted in r21 was timed at the 0.909 ns clock
of speed grade 11, timing only and before anything was built for the
grade. The tile was timed alone on its netlist and extraction, the top on
its netlist with the tile's Liberty view, and the unit flat, with the top's
netlist and every tile copy's netlist under the tile's extraction, as the
flat timing script reads them. Each was timed at SS and FF, in func and in
shift. Every figure below is an estimate, because the SRAM has a typical
view only.

``scripts/grade_measure.tcl`` (new) writes a copy of the committed func SDC,
with only the ``clk`` period changed, into the output folder and reads it. It
reads the extracted parasitics and stops on any loaded net without them,
propagates the clocks, and sorts every endpoint into a path class by the
start and end of its worst path. For each class and check it writes the
failing endpoints, WNS, TNS and the three worst paths, with wire and cell
delay per stage. It also writes the ``ntt_ready`` trunk to each output
slice, each tile's ``in_ready`` to the input merge, the borrowing of the
lockup latches and the SRAM clock pins against the flops of their tile.
Setup and hold are both reported at SS and FF.

The classes are matched on pin names in a fixed order. At the top, the
lockup latches come first, then the register port (``reg_clk``, the ``reg_``
ports and ``u_reg_port``), then every path from the ``ntt_ready`` port. The
input merge takes ``sp_valid``, ``sp_ready`` and the merge's registers. The
``ntt_valid`` and stall class takes the output merge, ``ntt_valid`` and the
slices' ``st_stall`` registers. Flat, a path that starts and ends in one
tile copy counts as inside the tile. In the tile, paths from or to a port
come first, then the clock gate's enable, then paths launched by an SRAM,
and then the endpoint's unit.

Synthesis at 0.909 ns
---------------------

Synthesis of both levels at the grade's period (``make synth-tile synth-top
GRADE=g11``, the delay target taken from the grade's SDC) gives netlists
byte-identical to the base's. The mapping script maps for the best delay
that the library allows (``&nf`` without ``-D``) and sizes with ``upsize`` and
``dnsize`` without a target, so the delay target that ``abc`` is given enters
no command. Each class's cell area as synthesized at 0.909 ns is therefore
the base's (8,093.3 um2 for the tile, 1,908.0 um2 for the top, from the
synthesis report, before scan, spares and repair):

=================================== ============ ===================================
Tile class                          Area (um2)   Modules
=================================== ============ ===================================
input stage and ``in_ready``        1,315.9      ``u_input`` and its multiplier
MAC lanes and accumulate loop       1,873.3      ``u_lane_0``, ``u_lane_1`` and their
                                                 multipliers, ``u_mac_control``
reducer and redundant pass          2,559.7      ``u_arbiter``, ``u_reducer``,
                                                 ``u_redundant`` and its multiplier
SRAM read to multiplier             2,063.9      the six ``bcu_sram`` wrappers, macros
                                                 included
output stage                        36.9         ``u_output``
clock-gate enables                  71.7         ``u_control``, ``u_clock_gate``
other                               171.9        ``u_fetch``, buffer ports, tile glue
=================================== ============ ===================================

=================================== ============ ===================================
Top class                           Area (um2)   Modules
=================================== ============ ===================================
bus slices                          872.6        eight ``bcu_input_slice``
broadcast                           169.3        ``u_broadcast`` and its eight stages
register port                       65.7         ``u_reg_port`` and its synchronizers
``ntt_ready`` trunk, ``ntt_valid``,   526.8        the top's own logic (output slices,
input merge                                      both merges) and the core reset
                                                 synchronizer
other (sequencer)                   273.6        ``u_sequencer``
=================================== ============ ===================================

The lever of synthesis at the grade's period therefore gives nothing with
this script. A delay-driven script would change the base's netlist, which
the base must keep.

Commands
--------

From the checkout's root, with ``R`` the r21 build folder and ``OUT`` the
measurement folder, at most three runs at a time::

   export KIT_LIB_DIR=$R/kit/lib OUT
   LEVEL_KIND=tile MODE=func CORNER=SS PERIOD_PS=909 \
     TILE_NETLIST=$R/so_tile_full/layout/final.v TILE_SPEF=$R/so_tile_full/parasitics/SS.spef \
     sta -no_init -no_splash -threads 4 -exit scripts/grade_measure.tcl
   LEVEL_KIND=top MODE=func CORNER=SS PERIOD_PS=909 \
     TOP_NETLIST=$R/so_top_full/layout/final.v TOP_SPEF=$R/so_top_full/parasitics/SS.spef \
     TILE_LIB=$R/bcu_tile/bcu_tile_SS.lib \
     sta -no_init -no_splash -threads 4 -exit scripts/grade_measure.tcl
   LEVEL_KIND=flat MODE=func CORNER=SS PERIOD_PS=909 \
     TOP_NETLIST=$R/so_top_full/layout/final.v TOP_SPEF=$R/so_top_full/parasitics/SS.spef \
     TILE_NETLIST=$R/so_tile_full/layout/final.v TILE_SPEF=$R/so_tile_full/parasitics/SS.spef \
     sta -no_init -no_splash -threads 4 -exit scripts/grade_measure.tcl

The same was run with ``CORNER=FF`` (``FF.spef``, ``bcu_tile_FF.lib``), with
``MODE=shift`` (the committed shift SDC, 10 ns), and at ``PERIOD_PS=1000``
for the tile and the top at SS. The checkout has no ``build/kit``, so the
kit's unpacked libraries of the r21 build were named in ``KIT_LIB_DIR``. A
run takes about 40 s for the tile, 20 s for the top and 6 minutes and 6 GB
for the flat unit.

OpenSTA passes no rising edge through an ICG whose SE pin is held at 1, so
the tile's gated registers were first left untimed in shift (five of the
tile's eight classes had no endpoint at all). The script now holds the
ICG's SE pin at 0 ahead of the constraints. The gate passes the clock in
both cases, and the enable check that this adds in shift has over 9.5 ns of
slack. The flat timing script reads the shift SDC without this, so its
shift runs leave the tiles' gated registers untimed for the same cause.

Check at 1.000 ns
-----------------

=========================================== ============= =============
Figure                                      r21 sign-off  this script
=========================================== ============= =============
tile setup SS (``in_ready_q``)              +61.6         +61.6
tile hold FF (``bc_data[26]``)              +7.5          +7.1
top setup SS (lockup latch borrowing)       0             0
top setup SS, flop to flop (tile 7)         +30.6         +30.6
most borrowed, ``scan_lockup_3_7``          163 ps        163.2 ps
top hold FF (``sp_data[68]``)               +10.0         +9.6
top output setup SS (``sp_ready``)          +21.8         +21.2
tile shift setup SS, FF                     +4245.2,      +4245.7,
                                            +4368.1       +4367.8
top shift setup SS, FF                      +537.8,       +537.8,
                                            +731.1        +731.1
=========================================== ============= =============

The flop to flop row is tile 7's ``in_ready`` to the input merge's
``body_count[1]``, as ``scripts/flop_to_flop.tcl`` reports it. Hold does
not depend on the period, so the FF hold rows come from the 0.909 ns runs.
Paths between registers agree to 0.1 ps. Paths from and to ports differ by
up to 0.6 ps, because the SDC's clock arrival helper picks a different
reference register in ``sta`` (``u_input/source_modulus[142]`` against the
sign-off's ``u_lane_1/accumulator[7]`` in the tile at FF), most likely
because without a database it counts the SRAM clock pins among the
registers.

Setup at 0.909 ns, func, SS
---------------------------

Each endpoint counts once, in the class of its worst path. Slack and TNS
in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Failing
     - WNS
     - TNS
     - Worst path
   * - tile
     - input stage and ``in_ready``
     - 1
     - -29.4
     - -29.4
     - ``u_input/_10343_`` to ``u_input/in_ready_q``
   * - tile
     - reducer and redundant pass
     - 8
     - -17.8
     - -67.7
     - ``u_reducer/value_1[46]`` to ``u_reducer/estimate_sum[33]``
   * - tile
     - MAC lanes and accumulate loop
     - 0
     - +45.5
     - 0
     - ``u_lane_1/operand_a[15]`` to ``u_lane_1/u_multiplier/sum_row[32]``
   * - tile
     - other
     - 0
     - +76.7
     - 0
     - ``u_mac_control/target[0]`` to ``u_buffer_1b/u_ram/ce_in``
   * - tile
     - tile ports
     - 0
     - +100.9
     - 0
     - ``bc_reset`` to ``u_redundant/count[5][0]``
   * - tile
     - clock-gate enables
     - 0
     - +413.8
     - 0
     - ``u_control/stall_q`` to ``u_clock_gate/u_cell/ENA``
   * - tile
     - SRAM read to multiplier
     - 0
     - +534.1
     - 0
     - ``u_buffer_0a/u_ram/rd_out[4]`` to ``u_lane_0/operand_a[4]``
   * - tile
     - output stage
     - 0
     - +703.8
     - 0
     - ``u_reducer/out_result[7]`` to ``u_output/result_value[7]``
   * - top
     - input merge
     - 5
     - -69.8
     - -280.9
     - ``u_core_reset_sync/data_out`` to ``sp_ready``
   * - top
     - ``ntt_ready`` trunk
     - 432
     - -66.0
     - -8,625.3
     - ``ntt_ready`` to ``output_slice[1]`` ``body[1][1]``
   * - top
     - ``ntt_valid`` and stall
     - 2
     - -54.2
     - -106.5
     - ``u_tile4/out_valid`` to ``u_output_merge/u_common.body_count[1]``
   * - top
     - other (sequencer)
     - 6
     - -15.0
     - -57.8
     - ``u_sequencer/access_address[0]`` to ``u_sequencer/input_left[5]``
   * - top
     - bus slices
     - 1
     - -0.4
     - -0.4
     - ``input_slice[1]`` ``in_valid`` to ``u_tile1/in_valid``
   * - top
     - lockup latches
     - 0
     - 0 (208.7 borrowed)
     - 0
     - ``u_tile3/scan_out[7]`` to ``scan_lockup_3_7/D``
   * - top
     - broadcast
     - 0
     - +48.1
     - 0
     - ``stage[7]`` ``reset_out`` to ``u_tile7/bc_reset``
   * - top
     - register port
     - 0
     - +714.8
     - 0
     - ``u_sequencer/response_data[10]`` to ``u_reg_port/read_data[10]``
   * - flat
     - ``ntt_ready`` trunk
     - 481
     - -68.4
     - -9,748.9
     - ``ntt_ready`` to ``output_slice[1]`` ``body[1][1]``
   * - flat
     - input merge
     - 5
     - -67.4
     - -239.8
     - ``u_core_reset_sync/data_out`` to ``sp_ready``
   * - flat
     - ``ntt_valid`` and stall
     - 2
     - -44.9
     - -87.8
     - ``u_tile4/u_control/stall_q`` to ``u_output_merge/u_common.body_count[1]``
   * - flat
     - inside tile
     - 72
     - -29.4
     - -776.7
     - ``u_tile5/u_input/_10343_`` to ``u_tile5/u_input/in_ready_q``
   * - flat
     - other (sequencer)
     - 6
     - -15.0
     - -57.8
     - ``u_sequencer/access_address[0]`` to ``u_sequencer/input_left[5]``
   * - flat
     - lockup latches
     - 0
     - 0 (203.1 borrowed)
     - 0
     - ``u_tile3/u_arbiter/u_reducer/estimate_sum[10]`` to ``scan_lockup_3_7/D``
   * - flat
     - bus slices
     - 0
     - +32.2
     - 0
     - ``sp_data[106]`` to ``input_slice[3]`` ``pin_data[10]``
   * - flat
     - broadcast
     - 0
     - +54.2
     - 0
     - ``stage[7]`` ``reset_out`` to ``u_tile7/u_redundant/count[5][0]``
   * - flat
     - register port
     - 0
     - +714.8
     - 0
     - ``u_sequencer/response_data[10]`` to ``u_reg_port/read_data[10]``

In all, 9 tile endpoints fail (TNS -97.1 ps), 446 at the top (-9,070.9 ps)
and 566 flat (-10,911.0 ps), where every tile copy brings its 9. The input
merge's five are ``sp_ready`` and four merge registers behind tile 7's
``in_ready`` (``body_count[1]``, ``ready_held``, ``body_count[0]`` and
``input_common_valid``, -60.4 to -36.7 ps). The sequencer's six are
``input_left[3]`` to ``[6]`` and ``output_total[16]`` and ``[20]``. The top's
one failing bus slice endpoint is the tile view's setup at
``u_tile1/in_valid``, which the flat timing passes with +32.2 ps to spare.

Every other run passes:

====== ====== ====== ======================== ==========================================
Level  Mode   Corner Worst setup              Worst hold
====== ====== ====== ======================== ==========================================
tile   func   FF     +272.0 (tile ports)      +7.1 (``bc_data[26]``, tile ports)
tile   shift  SS     +4245.7 (tile ports)     +30.2 (``u_input/block[8]``)
tile   shift  FF     +4367.8 (tile ports)     +7.1 (``bc_data[26]``)
top    func   FF     +23.0 (lockup latch)     +9.6 (``sp_data[68]``, bus slices)
top    shift  SS     +537.8 (``rst_n``)       +31.3 (register port)
top    shift  FF     +731.1 (``rst_n``)       +9.6 (``sp_data[68]``)
flat   func   FF     +10.3 (lockup latch)     +8.4 (``sp_data[68]``)
flat   shift  SS     +537.8 (``rst_n``)       +30.2 (inside tile)
flat   shift  FF     +731.1 (``rst_n``)       +8.4 (``sp_data[68]``)
====== ====== ====== ======================== ==========================================

Hold at SS in func is +30.2 ps (tile and flat) and +31.3 ps (top).

The ``ntt_ready`` trunk
-----------------------

The worst path at SS, func, 0.909 ns, top with the tile view (-68.4 ps flat,
where the port's reference register sits 2.4 ps later):

================================= ===================== ====== ====== =======
Stage                             Cell                  Wire   Cell   Arrival
================================= ===================== ====== ====== =======
``ntt_ready`` pin                                                      1059.9
``input1``                        BUFx4f SLVT           2.3    32.4   1094.6
``place3837``                     BUFx6f LVT            2.9    32.8   1130.2
``place3836``                     BUFx6f LVT            3.8    28.4   1162.3
``wire4672``                      BUFx16f RVT           4.8    38.5   1205.6
``place3835``                     BUFx6f SLVT           8.1    27.0   1240.6
``_4560_``                        OR2x2 LVT             3.4    37.8   1281.9
``_4568_``                        AO21x1 LVT            0.1    39.3   1321.3
``_6017_``                        NOR2x1 LVT            0.3    24.1   1345.7
``place2739`` (43 loads)          BUFx10 LVT            0.2    39.9   1385.8
``_6083_``                        NOR2x1 RVT            34.1   34.0   1453.9
``_6084_``                        AO21x1 RVT            0.1    38.5   1492.5
``body[1][1]`` of slice 1                                0.0           1492.6
================================= ===================== ====== ====== =======

The pin's arrival is its 400 ps input delay after the reference register's
clock at 659.9 ps. Wire 60.1 ps and cells 372.6 ps follow. The capturing
register's clock arrives at 568.7 ps, 91.2 ps before the reference
register's, so the required time is 1426.6 ps (909 less 30 of uncertainty
and 21.1 of setup), and the slack is -66.0 ps. The pin to the west slices' tap (``place3835``,
x = 254 um) takes 180.7 ps through five repeaters (21.9 ps of it wire). The
worst path to each slice (head register in brackets where it differs), in
ps: slice 0 -44.4, slice 1 -66.0 (-39.6), slice 2 -40.5, slice 3 -63.5,
slice 4 -40.0 (-25.0), slice 5 -0.5 (+34.5), slice 6 -41.0, slice 7 -23.8
(-21.0). Slice 3's head path carries two hold cells (``hold5582``,
``hold4959``, HB1xp67 RVT) for 81.2 ps behind ``_5308_``.

From ``final.def`` of the top, the trunk's repeater tree from the pin (x =
464.1 um) to the first gates reaches x = 158 um to the west and 853 um to
the east in 794.7 um of wire: M6 676.6, M4 88.3, M2 16.1, M3 8.0 and M5
5.7 um. The long east-west runs are on M6, except an 84.8 um branch behind
``place3834`` (BUFx2 LVT), which is on M4. The tree has 13 cells: the
port buffer (BUFx4f SLVT), nine buffers on the trunk (BUFx6f LVT six,
BUFx6f SLVT two, BUFx16f RVT one), one BUFx2 LVT on a branch, and two hold
cells (HB1xp67 RVT) on stubs. The path's own trunk nets (``ntt_ready``,
``net1``, ``net3837``, ``net3836``, ``net4671``, ``net3835``) hold 401.1 um,
of which 386.3 um are on M6.

Tile 7's ``in_ready`` to the input merge
-----------------------------------------

SS, func, 0.909 ns, top with the tile view:

================================= ===================== ====== ====== =======
Stage                             Cell                  Wire   Cell   Arrival
================================= ===================== ====== ====== =======
``u_tile7/clk``                                                        409.4
``u_tile7/in_ready`` (view arc)   bcu_tile                     531.5  940.9
``place3439``                     BUFx6f LVT            11.6   34.1   986.5
``wire4641``                      BUFx6f LVT            7.7    31.3   1025.5
``place3438``                     BUFx4f SLVT           11.7   32.2   1069.5
``_3988_`` (east half AND)        AND4x2 SLVT           12.2   58.0   1139.8
``place3423``                     BUFx6f SLVT           7.6    26.9   1174.3
``wire4225``                      BUFx6f LVT            7.6    26.0   1207.9
``place3422``                     BUFx6f SLVT           17.8   30.4   1256.0
``place3421``                     BUFx6f SLVT           23.0   31.6   1310.6
``wire4143``                      BUFx6f LVT            11.4   32.6   1354.6
``_3993_``                        AOI211x1 RVT          18.8   47.8   1421.3
``_3994_``                        AOI21x1 LVT           0.1    37.2   1458.6
``_6835_``                        OR3x1 LVT             0.2    24.5   1483.4
``_6836_``                        AND3x1 LVT            0.0    27.5   1510.9
``body_count[1]`` of the merge                          0.1           1510.9
================================= ===================== ====== ====== =======

After the tile's pin, wire 129.9 ps and cells 440.2 ps, with eight repeaters
(BUFx6f LVT four, BUFx6f SLVT three, BUFx4f SLVT one). The merge register's
clock arrives at 589.8 ps, so the required time is 1450.6 ps and the slack
-60.4 ps. Flat, the
same register is reached from ``u_tile7/u_control/stall_q`` with -50.7 ps,
so the view is 9.7 ps pessimistic here. The merge registers stand at x =
220 to 225 um in the north band, 240 um west of the ``sp_valid`` and
``sp_ready`` pins at the band's middle (x = 462 to 464 um), while tile 7's
``in_ready`` pin is at x = 860.5 um. The path's nets hold 687.5 um of wire:
M6 346.2, M4 178.7, M2 118.4, M3 22.9, M7 14.7 and M5 6.7 um. Of the other
tiles, tile 6 misses by 18.4 ps and tiles 0 to 5 pass (tile 4 with +41.3 ps,
the rest with +99.6 ps or more).

SRAM clock pins
---------------

At SS, against the mean late arrival of the tile's 4,862 flops (295.0 ps,
284.6 to 313.0 ps), the SRAM clock pins arrive early by:

================= ======= ======= ======= ======= ======= =======
SRAM              bank_0  bank_1  buf_0a  buf_0b  buf_1a  buf_1b
================= ======= ======= ======= ======= ======= =======
late arrival (ps) 262.5   264.1   245.6   270.4   253.9   218.8
early by (ps)     32.5    30.8    49.4    24.6    41.0    76.1
================= ======= ======= ======= ======= ======= =======

That is 42.4 ps on average against the 40 ps planned, with a spread of 24.6
to 76.1 ps. The flat run gives the same offsets in every tile copy. The
early clock of ``u_buffer_1b`` costs setup on its inputs, and its ``ce_in``
is the tile's worst ``other`` endpoint (+76.7 ps at 0.909 ns).

Lockup latches
--------------

At SS, func, 0.909 ns, ``scan_lockup_3_7`` borrows 208.7 ps at the top
(203.1 ps flat, 163.2 ps at 1.000 ns). The worst path launched by a latch
keeps +195.3 ps (``scan_lockup_3_7`` to ``u_tile4/scan_in[7]``), and +220.6
ps flat into the tile's first flop. No latch borrows at FF.

Clock skew as a lever
---------------------

The sign-off holds every register on a port path within 5% of the period
of those registers' mean arrival (45.5 ps at 0.909 ns; r21 uses 16.2 ps of
it at SS). The ``ntt_ready`` paths end on the output slices' registers and
the input merge's paths start or end at ``sp_valid`` and ``sp_ready``, so a
skew that would close them costs the port registers' window. A separate
query on the same r21 top (``find_timing_paths`` between the register
groups) bounds what a later clock at a group buys, in ps:

==================================== ========= ========== ===============
Paths                                Setup SS  Hold FF    Later capture
==================================== ========= ========== ===============
``ntt_ready`` to the output slices   -66.0     +12.9      helps setup
tiles to the output slices           -54.2     +24.3      helps setup
output slices to the tiles           +484.7    +21.2      costs setup
tiles to the input merge             -60.4     +19.7      helps setup
input merge to ``sp_ready``          +72.7     +160.7     costs setup
output merge to ``ntt_valid``        +253.8    +103.5     costs setup
==================================== ========= ========== ===============

A merge's four registers could take about 60 ps of clock delay for their
setup, but the input merge's ``ready_held`` launches ``sp_ready`` and is a
port register, so its window allows at most about 30 ps more. The skew
lever therefore stays small next to the merges' placement and the trunk's
thresholds.

Not run or not classified
-------------------------

- TT was not run, nor the round-to-nearest revision's levels.
- Classes follow the worst path to each endpoint, so a class without such
  an endpoint has no row (the tile's SRAM reads in hold at FF).
- Eight top flops without a hierarchical name (``_6853_`` to ``_6860_``, on
  the south trunk's clock leaves) receive ``ntt_ready`` in the slices' logic
  and count in the trunk class, with +16.2 ps at worst.
- The sequencer's paths to ``input_left`` and ``output_total`` (-15.0 ps, 6
  endpoints) have no class of their own and stand under ``other``.
- Paths at ports differ from the sign-off by up to 0.6 ps, as described
  above.
