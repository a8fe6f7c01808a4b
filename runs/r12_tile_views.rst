r12: tile views that agree with flat timing, and the top rebuilt on them
========================================================================

Flat timing of r11 missed func SS setup by 27.3 ps into ``u_tile1/in_valid``
while the top, timed with the tile's Liberty view, put the same pin 65.5 ps
inside its budget. ``scripts/view_vs_flat.tcl`` compared every data pin of
the eight tiles (1,024 pins) between the two ways of timing the r11 netlists:
the top with the tile's view, and the flat netlist with the tile's SPEF in
each copy. A pin's slack is its own in the view, and in the flat netlist the
worst of its loads on the tile's side (inputs) or the top's side (outputs).

Cause
-----

The timing model of OpenSTA (``write_timing_model``) leaves out three terms:

- Its setup and hold arcs are the nominal delay from the pin to the register
  less the nominal clock insertion. Flat timing derates both by 5%, which
  adds 40.5 ps to the setup arc of ``in_valid`` at SS and 18 to 22 ps to the
  hold arcs.
- It times every input from an ideal edge (the view's SDC has no driving
  cell). The top drove the tiles' inputs with up to 323 ps of slew at SS
  (median 27 ps, 10% of the pins over 170 ps); ``u_tile1/in_valid`` had
  281 ps from an INVx1, and the tile's first hold buffer behind it took
  96 ps instead of 20 ps.
- A clock-to-output arc holds one delay, the latest path's. At FF the
  earliest path of ``out_valid`` is 74 ps shorter, so the view hid that much
  hold at every tile's ``out_valid``.

Worst pins of r11 (slack in ps; "view" is the top timed with the tile's view):

========================= ====== ========== ============= ============== ========
Pin, check                Slew   Flat       r11 view      new view       Gap left
========================= ====== ========== ============= ============== ========
``u_tile1/in_valid`` SS   281    -27.3      +65.5 (+92.8) +2.1 (+29.4)   slew
setup
``u_tile0/st_stall`` SS   321    +451.5     +526.1        +487.1 (+35.6) slew
setup
``u_tile6/out_valid`` FF  12     +54.7      +120.5        +55.0 (+0.3)   --
hold
``u_tile0/out_data[5]``   21     +21.9      +31.9 (+10.0) +22.9 (+1.0)   --
FF hold
========================= ====== ========== ============= ============== ========

Fix
---

``flow/lib/views.tcl`` writes each corner's view with 5 to 100 ps of slew on
the data inputs and 35 to 70 ps (SS), 25 to 55 ps (TT) or 18 to 40 ps (FF) on
the clock, gives every input a ``max_transition`` of 100 ps, and adds to each
setup and hold arc the derates' share of its worst path, which the same
session measures with and without the derates (``flow/lib/view_derate.tcl``,
``reports/view_derate_CORNER.txt``). The fast view moves each output's
tables to its earliest path (``reports/view_outputs_FF.txt``). The 75 ps of
setup uncertainty that r11's timing stage put on the tiles' clock pins is
gone.

On the r11 netlists, the new views agree with flat timing wherever the top
keeps the pin within the 100 ps that the views assume:

======================= ======= ================================= ===========
Check                   Pins    View minus flat, max (median)     r11 views
======================= ======= ================================= ===========
SS setup, inputs        500 of  +2.6 ps (-22 ps) with slew        +92.8 ps
                        656     at most 100 ps; +35.6 ps above    (+22.4 ps)
SS hold, inputs         656     -3.2 ps (-92 ps)                  +28.0 ps
FF hold, inputs         656     0.0 ps (-12 ps)                   +14.8 ps
FF hold, outputs        304     +2.4 ps (+0.8 ps)                 +65.8 ps
======================= ======= ================================= ===========

The slow view remains optimistic for hold at the outputs (median 27 ps at
SS, where the flat netlist has 56 ps of hold to spare) and the fast view for
setup at the outputs (up to 77 ps at FF, where the flat netlist has 60 ps of
setup to spare), since a view times one path per output. Flat timing judges
both.

Top rebuilt on the new views
----------------------------

The top was rebuilt from synthesis on the new views. Its synthesis folds the
queue control into the slices and merges, and the output slices and the
input merge into ``bcu_top``, and drops ``keep`` from wires once the
registers are mapped, so the floorplan has no cell whose output drives
nothing (43 in r11) and synthesis gives 13,764 cells and 1,908 um2 (14,386
and 1,956 um2 before).

The first try failed in the route stage: after 100 congestion iterations
the global route was still 59 edges over capacity, all in the 4.9 um north
band above tiles 1 and 2::

    M4   559835   119698   21.38%   2 / 0 / 39
    Total                            6 / 0 / 59
    [ERROR GRT-0116] Global routing finished with congestion.

The tiles' hold arcs had grown by their derate share, and the route stage's
hold repair at 40 ps of margin had added 2,383 buffers, most of them in the
bands. At 30 ps it added 771 and the global route converged, but again only
after about 100 iterations, which pushed the clock trunks round the bands:
the routed clock reached 1.92 ns of insertion at SS (0.31 to 0.66 ns in
r09). The timing stage clears and routes every net again in its first pass,
clock nets included, so its leaf balance now starts in the second pass, on
those wires; the routed insertion came back to 0.32 to 0.65 ns before the
balance.

============================== ============ ========= ========== =============
Timing stage (extracted)       SS WNS (ps)  TNS (ps)  FF hold    Clock at SS
============================== ============ ========= ========== =============
route stage's wires            -1,443       -566,901  -1,020.7   0.31-1.92 ns
1: every net routed again      -42.6        -42.6     -9.3       0.32-0.65 ns
2: 28 delay stages, repair     -5.5         -46.6     +4.1
3: 25 delay stages, repair     0.0          0         +14.1
4: repair                      0.0          0         +12.5      0.41-0.72 ns
============================== ============ ========= ========== =============

The database has 23,146 cells (3,103.0 um2 in the flow, 3,051.7 in
sign-off, 1.9% SLVT) and no router marker. 70 slew misses were sized up or
split in the passes, 13 of them at tile inputs.

Cells by class (``scripts/cell_classes.tcl``):

====================== ========= ========= ========= =============
Class                  3_place   4_cts     5_route   final (r11)
====================== ========= ========= ========= =============
logic from synthesis   12,531    12,531    12,531    12,531 (13,113)
clock tree             0         643       643       719 (720)
hold buffers           0         1,829     7,169     7,170 (11,393)
slew and design repair 1,420     1,969     1,969     2,000 (1,541)
setup repair           0         24        24        28 (24)
standard cells         14,649    17,694    23,034    23,146 (27,488)
====================== ========= ========= ========= =============

In the tile (r07, unchanged) 5,942 cells came after the tree, 5,940 of them
hold buffers, and 5,983 of its 6,320 hold buffers reach a scan input. A
trial on the tile's placed database that orders each chain by clock leaf
after the tree (same flops, ports and lengths) needed 5,789 hold buffers
with no setup cost, 531 fewer; the route stage's 30 ps hold margin sets the
count, since neighbours on one leaf still have a median of 19.6 ps of hold
at FF. That is below the thousand that would justify a rebuild.

Views against flat timing on the new top (SS, 1,024 tile pins): every data
input now has at most 100 ps of slew, and the views are nowhere optimistic
for setup at the inputs (worst view minus flat -0.2 ps). ``u_tile1/in_valid``
has +55.2 ps in the view and +64.4 ps flat (-27.3 ps flat in r11).

Worst setup paths at func SS (sign-off's inputs, ``report_checks`` to
edge-triggered registers): a lockup latch that borrows (0 ps), the
``ntt_ready`` input to the ``ntt_data`` output registers (+27.6 ps), and
flop to flop the broadcast stage's ``reset_out`` into ``u_tile0``'s
``bc_reset`` (+34.0 ps).

DRC markers of the top by rule (sign-off's ``violations.txt``; 295 of the
die's 1,472 windows), every rule in the set that stock blocks break too:

======================= ======== ==========================================
Rule                    Markers  Class
======================= ======== ==========================================
V4.M5.AUX.2             33,800   via arrays of the supply grid
V6.M7.AUX.2             30,334   via arrays of the supply grid
V5.M6.AUX.2             14,121   via arrays of the supply grid
V2.M3.AUX.2             13,906   via arrays of the supply grid
M1.S.2                  8,746    kit cells
LIG.S.4-5               8,421    kit cells
M4.S.5                  1,865    wire rule missing from the technology LEF
GATE.S.1                1,859    kit cells
V1.S.4                  1,831    kit cells (vias onto cell pins)
LIG.LISD.S.7            824      kit cells
M5.S.5                  640      wire rule missing from the technology LEF
M1.S.6                  315      kit cells
V0.S.1                  217      kit cells
M4.S.3, M4.S.4          45, 21   wire rule missing from the technology LEF
GATE.ACTIVE.S.4         11       kit cells
LIG.SDT.S.8, M1.S.4-5   10, 5    kit cells
total                   116,971  17 rules
======================= ======== ==========================================

The windows' report databases hold 144,335 items, among them a few of other
rules (GCUT.AUX.1, M2.A.1, M4.W.5 and seven more, 602 items); the sign-off
counts only markers inside each window and off the black-box pin shapes, and
none of those lies there. The table was counted from the run's
``drc/violations.txt`` and ``drc/window*.lyrdb``.

Sign-off
--------

The top's main figures were first recorded by ``signoff run
signoff/bcu_top.toml --only size,placement,routing,power,slack,sdc,
constrained,exceptions,macros,levels --record``, after the tile's whole run,
since the top takes the tiles' power from that run's report (a try before it
recorded 10.5 mW instead of 387.0 mW, and was discarded). Then ``make
signoff`` at commit 65f9b27 gave:

=============== ===========================================================
Level           Result
=============== ===========================================================
``bcu_tile``    SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels,
                faults not applicable); setup +60.7 ps SS, hold +14.0 ps FF
``bcu_top``     SIGNOFF PASS, 30 checks (frozen, antenna, rebuilt, faults
                not applicable), record compared; setup met at every corner
                and mode (func FF +90.6 ps, shift SS +506 ps), hold
                +37.8 ps SS and +11.3 ps FF, port skew 17.9 ps, clock-pin
                slew 39.9 ps at TT, IR drop 1.02%, 387.0 mW
four-state      pass on the RTL and on both netlists
scan shift      tile 8 chains, 4,758 flops; top 10 chains, 41,235 flops
                (5,986 s, run once on the same netlists and kept by content)
flat timing     func SS 0 ps (latch) / hold +33 ps; func FF +78 / +8 ps;
                shift SS +506 / +38 ps; shift FF +703 / +11 ps
targets         pass (IR drop summed 1.51% VDD, 1.49% VSS; SLVT 1.9% top)
=============== ===========================================================

Flat hold at func FF (+8 ps) is the smallest margin left.
