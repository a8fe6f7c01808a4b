Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: timing across the strip, bank capacity at the largest operation,
reducer load at small k, resets against register accesses, and the power
grid's layers. Each fault found is listed with its fix and the test or run
that covers it. A second reading of the register port crossing added C1 and
C2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``ntt_ready`` carried through a register to slices up to 330 um
       away, the slices learn of a transfer a cycle late: the NTT unit takes
       a beat twice, or the bus drops to one beat in two or three cycles.
     - high
     - ``ntt_ready`` acts on all eight head registers in the cycle it is
       sampled, through a buffered trunk with no register. ``ntt_valid`` is a
       flop from the slices' common occupancy. Only the tile stall is
       registered, and the output FIFO depth covers its round trip.
     - bench run ``test=backpressure``; placed timing of the ``ntt_ready``
       paths
   * - R2
     - Lane 0's bank overflows at k = 8, n_t = 36 (288 words) when each lane
       stores its own q_j, factor and spare word, and the 33-bit factor
       needs two words.
     - high
     - The alpha column is formed as q_j - 1, q_j and its factor are stored
       once in lane 1's bank, the source constants and spare words in lane
       0's: 224 and 252 words.
     - bench run ``test=period,case=full`` with every bank word loaded and all distinct but the high factor words, which are 1 for every modulus
   * - R3
     - At k = 1 a target sum reaches the reducer every cycle, so input and
       alpha reductions of the next block wait: 8 n_t + 35 cycles a block.
     - high
     - At k = 1 the input is written unchanged and alpha as zero, without the
       reducer. The block period is the largest of the MAC, input and reducer
       bounds, stated in the interface document.
     - bench runs ``test=period`` at (k, n_t) = (1, 24), (8, 36), (3, 2) and
       (1, 1)
   * - R4
     - A core reset during a register access: the ``reg_clk`` side can see a
       response that the reset has already cleared, or replay the request
       (a replayed START runs a second operation on reset defaults).
     - high
     - ``reg_ack`` and the response are ``reg_clk`` state. The port learns of
       a core reset through a synchronizer, drops its request level, and
       answers an access that had no response with ``reg_err`` after the
       reset. The minimum core reset covers the time for the core to see the
       request level low.
     - bench run ``test=regreset``
   * - R5
     - ``sp_ready`` and ``ntt_valid`` from synchronously reset flops stay high
       for a cycle after ``rst_n`` falls, so a beat is exchanged in reset.
     - medium
     - Both pins are gated by the asynchronously asserted output of the core
       reset synchronizer.
     - bench run ``test=resets``
   * - R6
     - A Barrett result left uncorrected on the input and redundant paths
       (p = 268,369,921, x = 227,481,261, v = 215,356,387 gives y + p, 29 bits)
       corrupts alpha and every r_j.
     - medium
     - The reducer applies both final corrections to every requester.
     - model test of the failing case; bench run ``test=near``; assertion
       that every buffer write is below its modulus
   * - R7
     - M8 straps over the strip lie above the top's routing limit of M7.
     - medium
     - The tile grid ends at M6 and the top grid at M7, with the unit's
       supply pins there.
     - floorplan target script (supply layers)
   * - R8
     - Eight tiles of 82 um and seven channels of 6 um leave 2 um for the
       west block.
     - low
     - The strip is sized from the first synthesis, west block included.
     - floorplan target script (outline, channels, aspect)
   * - C1
     - Back-to-back accesses: ``reg_ack`` cleared once ``reg_req`` falls,
       while the core's response level is still high in the return
       synchronizer; the next request is acknowledged with the previous
       response.
     - high
     - ``reg_ack`` falls only when ``reg_req`` is low and the synchronized
       response level is low; a new request is taken only while it is low.
     - bench run ``test=registers``, slow-clock phase: 320 back-to-back reads
       of registers with different values with both clocks near 10 ns and
       2.25 ns requester delay; a port without the response-level guards
       fails it. A port missing only the ``reg_ack`` guard answers correctly
       (the idle-state guard refuses a stale response), so no port-level
       test separates it; the assertion of L6 fails it in every bench run.
   * - C2
     - The asserting edge of ``rst_n`` enters running ``reg_clk`` logic
       without a synchronizer, so flops can disagree on whether the access
       was answered or interrupted.
     - high
     - The port sees ``rst_n`` only through a two-flop synchronizer in
       ``reg_clk``. Response data sit in a core register without reset, so a
       response seen before the reset is still intact.
     - bench run ``test=regreset``; crossing check of the sign-off

Noted, not faults: the sign-off's utilization figure counts macros, so the
tile's 52% of standard cells over the free core reads higher there. The late
change needs about 100 to 150 cells a tile against the limit of 200.

Findings on the landed design
-----------------------------

The landed design of the base revision was read again against the
requirements: its mutant survivors, the register port's guards, the arming
of the tile's assertions, the untested period tie, the cells that serve no
function, the cells added after the clock tree, the top's worst setup figure,
the DRC markers and the pictures. Flat timing's miss into the tiles, the main
finding, is covered in the plan (tile timing views) and in run r12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Mutant 0 of the tile's draw (the reducer's quotient estimate loses
       2^32) passes every bench run.
     - low
     - None needed: for every value the tile sends (below 9 * 2^28 * m), a
       remainder that needs both final corrections has an estimate whose low
       bits are at least 2^32, so the result is unchanged. The mutant is
       equivalent.
     - ``make proofs`` (z3 on an integer lemma, unsat; sat when values up
       to 2^60 are allowed). The lemma is not a bit-level proof on the RTL,
       and that the adder tree lowers the estimate by exactly 2^32 is argued
       from the code.
   * - L2
     - Mutant 23 (slot 6's alpha request held back until another slot is
       pending) keeps the period within its bound and passes.
     - low
     - Assertions in the redundant pass: the request is up whenever a slot
       is pending, and it is for the lowest pending slot.
     - 9 of the 12 bench runs fail on the mutant (the k = 1 runs cannot);
       the sign-off's mutant runs do not see RTL assertions, so its figure
       is unchanged
   * - L3
     - Mutant 26 (the input stage stays ready after its operation's last
       block) passes, since the top takes ``sp_ready`` from its own copy.
     - low
     - Assertion ``ready_while_expected`` in the input stage.
     - all 12 bench runs fail on the mutant
   * - L4
     - Mutant 90 (the reducer's valid bit set during reset) writes a buffer
       word while the tile is idle, which no result shows.
     - low
     - Assertion ``idle_buffer_write`` in the tile.
     - all 12 bench runs fail on the mutant, at the first edge after reset
   * - L5
     - Mutant 105 (a MAC issue without ``running``) passes every run.
     - low
     - None needed: without ``running`` no issue condition holds, so the
       mutant is equivalent.
     - ``make proofs`` (SBY, k-induction on the tile, with ``st_stall`` and
       ``scan_en`` held low and the SRAM outputs free; a copy without the
       power-up reset fails with a counterexample)
   * - L6
     - A register port missing only the ``reg_ack`` guard on the response
       level passes the bench (C1).
     - low
     - Assertion ``idle_after_response`` in the register port: the port is
       idle only with the synchronized response level low.
     - all 12 bench runs fail on that port, at about 100 ns
   * - L7
     - The tile's assertions arm on the first edge with ``bc_reset`` high,
       whatever its value at power-up; after a one-edge reset a command while
       busy fires ``command_while_busy``.
     - low
     - The testbench holds every assertion off until its first core reset
       of the minimum length has ended. The arming flop in the tile stays,
       because a reset counter there changes the tile's netlist.
     - every bench run; a harness with a one-edge reset stays quiet and
       fires after a 40-edge reset
   * - L8
     - The MAC and reducer bounds tie at (k, n_t) = (5, 3), which was never
       simulated.
     - low
     - Case ``k5_nt3`` (six blocks).
     - bench run ``test=period,case=k1_nt24,k1_nt24:2,k5_nt3``: 74 to 77
       cycles against the 72 to 96 allowed
   * - L9
     - The placed top of r11 has 43 cells whose outputs drive nothing: the
       queue control's fill count, which its slices and merges leave open,
       the output slices' ``head_valid`` and the input merge's
       ``common_valid``, which only the top's assertions read, and buffers
       that synthesis put on kept wires that alias a port.
     - low
     - The top's synthesis folds the queue control into its parents and the
       output slices and the input merge into ``bcu_top``, where the unread
       logic is removed, and drops ``keep`` from wires once the registers
       are mapped. No RTL change. 0 such cells at the floorplan.
     - floorplan of run r12 (0 cells whose outputs drive nothing)
   * - L10
     - Cells added after the clock tree: 5,942 in the tile (5,940 hold
       buffers, 5,983 of the tile's 6,320 on scan paths) and 10,035 at the
       top (9,924 hold buffers), counted by class with
       ``scripts/cell_classes.tcl``.
     - low
     - Chains ordered by clock leaf after the tree, tried on the tile's
       placed database with the flow's own repairs: 5,789 hold buffers
       against 6,320, a drop of 531 with no setup cost. The route stage's
       hold margin, not the skew between leaves, sets the count (two
       neighbours on one leaf still have a median of 19.6 ps of hold at FF
       against the 30 ps margin). Below the thousand that would justify a
       rebuild, so the tile is not rebuilt.
     - run r12 record (cell classes and the chain-order trial)
   * - L11
     - The top's worst setup figure of r11 is a lockup latch that borrows
       (0 ps), which hides the worst flop-to-flop path.
     - low
     - The run records give the worst flop-to-flop setup path beside it
       (r11: ``u_input_merge/accepted`` to ``u_input_merge/ready_held``,
       +17.8 ps at SS).
     - run records r12 and later
   * - L12
     - The top's DRC figure counts 114,712 markers "of rules that stock
       blocks break too" without saying which.
     - low
     - The run record lists them by rule (18 rules, all in the stock set:
       supply-grid via arrays 89,539, kit cells 23,104, wire rules missing
       from the technology LEF 2,069).
     - run record r12
   * - L13
     - The README's picture was the tile of run r05, and the macros' names
       were clipped at the strip picture's west and east edges.
     - low
     - The pictures come from the signed-off layouts, and ``flow/lib/gds.py``
       leaves the empty macro cells' frames and names out.
     - README, ``doc/images``
   * - L14
     - Mutant 93 of the top's draw in both revisions (tile 6 loads its block
       count from the command register at every edge instead of at START)
       passes every bench run at the top. The tile's own bench kills it.
     - low
     - None needed: no command reaches a tile between its START and the end
       of its operation, since the sequencer refuses tile writes and START
       while busy, so the mutant is equivalent at the top.
     - ``make proofs``: ``results_left`` and ``command_idle`` (SBY
       induction, once for every target count from 1 to 36 in both
       revisions; ``rst_n`` low for at least two edges, ``scan_en`` low).
       That the block count is read only in RUN is argued from the code. A
       sequencer without the busy refusal fails the proof.

Round-to-nearest revision
-------------------------

The plan of the round-to-nearest revision was reviewed in the same way, from
the requirements and the plan alone, by working cases through it: the rounding
arithmetic at k = 1, 2, 4 and 8 at the edge values of x, the bank port
schedule at every k and n_t, the start register's timing, the cell count
against the frozen netlist, and the ECO's clock, scan, views and tests. Where
a fact of the frozen design decided a case, it was looked up in the routed
base tile.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The plan counts no cells for lane 0's start-value select, taking it to
       survive synthesis with its start value on tie cells. A lane
       synthesized flat with a zero start value has no select, so each of
       bits 27:0 would need a gate replaced on the accumulate loop: 137 cells,
       227 with the 90 left for repair, against 200.
     - high
     - The select needs no fix, because the tile is synthesized with its
       hierarchy kept and the routed base holds all 64 select gates of lane
       0, each with its start-value input on a TIELOx1 cell of its own. The
       count was still cut to 85 added cells (one AOI22 a bit in the start
       register), the limit is a goal of the revision's
       sign-off, and the start register's paths were timed on the routed
       base (346 ps setup at SS, 55 ps hold at FF, estimates).
     - sign-off of ``bcu_tile_rne`` in r14: 125 cells added, 28 removed,
       none moved or resized (153 against the goal of 200); setup +51.6 ps
       at SS, hold +12.7 ps at FF
   * - N2
     - Software that shifts x_r by h like the source limbs. At k = 2 with
       p = (134217757, 134217773), m_r = 264241223, q_0 = 251658263 and
       a = 7P + x, the nearest quotient is 8 at x = h + 1 and at x = P - 1,
       but (x_r + h) mod m_r gives alpha = m_r - 1 and 12582967 at h + 1,
       and 7 at P - 1.
     - medium
     - Both documents state that the redundant residue is that of the
       shifted value, derived from a + h as x_r is from a, and that adding h
       to x_r is wrong whenever x + h >= P.
     - model test ``test_round_redundant_residue`` (k = 2 and k = 8,
       x = h + 1 and x = P - 1)
   * - N3
     - The base pipeline text reads as an accumulate five cycles after the
       issue, while the revision's schedule has the select read the start
       register four cycles after it. At k = 1, n_t = 4 over three blocks
       with ROUND set, a select that read it at issue + 5 would give 11 of
       96 slots the next target's init_j, and one at issue + 3 would give 12
       slots the previous target's.
     - medium
     - The plan states that the select samples ``start_value`` in cycle
       I + 4 of an issue in I, when ``accumulate_first`` (the fourth stage
       of ``first``) is high, and derives the load at the end of T + 3 from
       that cycle.
     - bench runs ``round_k1_nt36`` (k = 1, n_t = 36, three blocks, run twice in a row)
       and ``round_full`` (every init word distinct), whose every output
       word is compared with the model, so a start value read a cycle early
       or late gives a wrong word; the assertion on the start register
       itself was not added
   * - N4
     - Nothing holds the change to 200 cells. A legalization over the whole
       tile after the ECO moves existing cells, and each one counts. The
       space kept free beside lane 0 is not in the floorplan.
     - medium
     - The ECO locks every existing instance while it legalizes the new
       ones, and the revision's sign-off has a frozen table against the
       routed base and a goal on cells added, removed, resized and moved.
       No space was set aside, but the routed base has 140 um2 free among
       lane 0's weight registers and 59 um2 around the select gates, against
       about 17 um2 of new cells.
     - sign-off of ``bcu_tile_rne`` in r14: frozen check with every
       existing cell locked (0 moved) and the cell goal (153 of 200)
   * - N5
     - The revised top timed against the base tile's views never checks the
       new paths from its broadcast registers (``bc_valid``, ``bc_cmd``,
       ``bc_addr[3:0]``, ``bc_data[0]``) to ROUND.
     - medium
     - The revised tile's views are written by the base's view writer,
       ``bcu_top_rne`` is timed and signed off against them, flat timing
       runs across both levels of the revision, and its hand-off holds the
       same views as the base revision's.
     - sign-off of ``bcu_top_rne`` on the revised views in r14; flat
       timing of the revision at SS and FF in func and shift (worst hold
       +6.8 ps at FF, on the top's own input path)
   * - N6
     - With clock leaves and scan positions left open, 32 new flops could
       land on the leaf beside the accumulator, 32 more sinks on one frozen
       leaf, and the chains would no longer be balanced for the scan shift
       simulation and the scan target check.
     - low
     - Each new flop joins the leaf of its nearest existing flop, at most
       one to a leaf, so no leaf drives more than the base's largest count
       of 12 sinks. The 32 new flops are shared out four to a
       chain, which keeps the chains within one flop (598 or 599).
     - clocks and electrical checks of ``bcu_tile_rne`` in r14; scan shift
       through every chain of the revision (tile 4,790 flops, top 41,491);
       the targets script on the revision's databases
   * - N7
     - The plan does not say how the revision is verified. An equivalence
       proof over lane 0's 64-bit sum could pass a false property on the
       installed Yices, the bench change has no place, and no reset test
       covers ROUND.
     - low
     - The plan names the equivalence check (against the patched RTL's
       synthesis, with any proof of its own on smtbmc z3 or abc pdr with
       aigsmt z3), puts the bench change in a patch in ``eco/``, and lists
       the ROUND runs: each reset alone in mid-operation with ROUND set, a
       TILE_CONFIG write in the first cycle after each reset, and each reset
       at its minimum length alone, together and in each cycle of a
       TILE_CONFIG write's crossing.
     - the revision's bench runs (12 at each level) in the sign-off of
       r14; equivalence of ``bcu_tile_rne`` against the patched RTL's
       synthesis, 6 of 6 items

Release 1.0
-----------

Release 1.0 was read again as its user would read it: its cell classes, its
hand-off folders, the README and the hand-off summaries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hold buffers are 57,730 of the unit's 448,514 cells (12.9%): 6,320 of
       a tile's 53,171 and 7,170 of the top's 23,146. They cost area and
       power and crowd the top's bands.
     - medium
     - Measured on the routed release (r16): without its buffers, 4,264 of
       the tile's 4,763 buffer trees and 3,214 of the top's 4,191 pass with
       10 ps to spare. The route stage's 30 ps margin on placement
       parasitics made them. The tile now repairs to 14 ps before routing
       (8 ps plus the estimate's 1% error) and to 8 ps on extracted wires
       after it, orders its chains by clock leaf after the tree, and repairs
       with HB1xp67. The top repairs with no margin before routing and in
       its timing stage on extracted wires.
     - r16 (measurement), r17 (tile: 355 hold buffers, 47,206 cells, cell
       area 6,437.1 um2 against the goal of 6,700), r18 (top: 1,422 hold
       buffers, 17,394 cells, 2,606.8 um2 against 2,850), and the release
       run r19, which rebuilt both from a clean checkout to the same counts
       and gave SIGNOFF PASS at all four levels with ``--release``
   * - R2
     - The hand-off SDCs source the installed sign-off command's helper file
       for ``at_mean_arrival``, so a chip integrator's timer cannot read
       them.
     - medium
     - The hand-off target writes one self-contained SDC for each level,
       mode and corner, with the port delays counted from the reference
       register's measured clock arrival on the final layout
       (``scripts/handoff_sdc.tcl``). The sign-off keeps the SDCs in
       ``constraints/``.
     - the hand-off target's comparison of every port's and every
       endpoint's slack between the two SDCs (within 0.01 ps), which fails
       on a copy with one port delay raised by 1 ps
   * - R3
     - The README's late-change row does not say that the ECO of release
       1.0 cleared every wire of the tile and routed it again, clock nets
       included (32,558 nets rerouted by the frozen check).
     - low
     - The ECO now restores every untouched wire, fixes it for the router
       and routes only the nets that it touched, with the router's rip-up
       passes left out. The revision's sign-off has a goal of at most 1,000
       rerouted nets. The README gives both figures.
     - frozen check of ``bcu_tile_rne`` (335 nets rerouted on the release
       1.0 base; 353 on the release 1.1 base in r18 and in the release run
       r19; 0 router markers)
   * - R4
     - The hand-off summary shows the top at func TT with +7.7 ps of setup
       against +314.6 ps for the tile, with no path named.
     - low
     - The path runs from ``u_tile5``'s ``scan_out[6]`` to the lockup latch
       ``scan_lockup_5_6``, which is open while ``clk`` is low; the data
       arrives 7.7 ps before the latch opens and borrows nothing. It is the
       latch's window, not a limit of the TT view. The summary now names
       the worst path of every mode and corner, and the borrowing of a latch.
     - the hand-off summaries of release 1.1; ``doc/integration.rst``,
       Hand-off

Release 1.1
-----------

Release 1.1 was read again as its user would read it for tapeout: the top's
timing stage, its repeatability, its agreement with the sign-off, the top's
scan order, and the files that the release run left in the checkout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top's timing stage balances its clock leaves after routing and
       adds delay stages in every pass (30, 16 and 17 in r18, and again in
       r19) without settling.
     - medium
     - Measured on r19: a BUFx4 that takes a leaf's load adds 28 ps after
       the band's leaf and 44 to 48 ps at a tile's clock pin, where the
       stage counted 25 ps, and the target moved with the latest leaf, which
       the stages themselves made later. The target is now the latest leaf
       of the first balance and stays fixed, a leaf's first stage counts
       7 ps more, the delay chain goes ahead of the leaf buffer's input, and
       the tree's drivers are fixed from the second pass on.
     - r20: the timing stage added 21 stages in its second pass and none
       in its third and fourth; leaf arrivals at SS 605.7 to 659.5 ps
       before and 648.4 to 690.2 ps after; routed insertion at SS 362.9 to
       674.1 ps (``runs/r20_release12_base.rst``)
   * - T2
     - The top's timing stage does not repeat byte for byte (r18 against
       r19, same input, 8 threads).
     - low
     - The first difference is in the second pass's detailed route, at its
       fourth iteration (222,287 against 222,286 um of wire, 202,791
       against 202,779 vias), from identical input; the scripts and the
       extraction repeat. The detailed router at 8 threads is named in the
       record as the cause. Routing single-threaded would take 1.3 to 2 CPU
       hours a pass and was not tried; the stage stays unrepeatable at its
       pinned thread count.
     - a second run of r20's timing stage from the same input first
       differs at the same place (220,426 against 220,427 um, 205,523
       against 205,527 vias; ``runs/r20_release12_base.rst``); the
       release run r21's stage equals that second run in its log and DEF,
       r20's differs from both (``runs/r21_release.rst``); open
   * - T3
     - The extraction inside the timing stage read +10.0 ps of hold at FF
       where a separate run extracting the written database read -2.3 ps,
       and sign-off read +1.8.
     - high
     - The SDC picks the register that port delays count from
       (``at_mean_arrival``) as it is read. The stage read its SDC on the
       route stage's tree and kept that register after its own changes.
       The last report of the timing and final stages now comes from a
       session of its own (``flow/lib/routed_report.tcl``) that reads the
       parasitics before the SDC, as the sign-off does; the repair stage
       extracts before it reads the SDC, and the final report bounds
       ``scan_en`` as the shift SDC does (without it the final report read
       -139.6 ps at SS).
     - r20: each top stage's last report against ``signoff run --only
       slack`` on the same database, within 1 ps at SS and FF (hold at FF:
       timing stage +5.3 against +5.9, repair +10.2 against +10.0, final
       +9.1 against +10.0 ps; ``runs/r20_release12_base.rst``)
   * - T4
     - The top's scan chains are not ordered by clock leaf after the tree,
       as the tile's are (worth up to 175 hold buffers by r16's count).
     - low
     - The top's tree stage orders its own chains (8 and 9) by clock leaf;
       chains 0 to 7, which pass through the tiles and their lockup
       latches, keep their order.
     - r20: 2,446 hops between clock leaves before, 263 after; the top's
       hold buffers on scan paths only fell from 135 (r19) to 22
   * - T5
     - The fix that names the timing stage's congestion report (``b14635c``)
       had not run through a whole timing stage.
     - low
     - Run through the whole timing stage in the 1.2 build.
     - r20: the whole timing stage ran with the report named; no
       congestion was left to report, and the checkout's root kept no new
       file

Release 1.2 plan
----------------

The plan of release 1.2 (spare cells in the base of both levels, and the
round-to-nearest revision as a metal-only change of that base) was read
against the sign-off's frozen, structure and equivalence checks, the scan
scripts and the release 1.1 ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare SDFHx1 with every input but the clock on a tie cell is
       stitched like every other scan flop, which rewires only SI. With SE
       held low it loads its tied D in shift, so its chain carries the tie
       value from there on. Left out of the chains instead, it fails the
       scan checks that count every scan flop.
     - high
     - Spare flops take SE from the scan enable, are stitched and ordered
       by clock leaf with the other flops, and only D is tied.
     - r20: tile chains of 607 or 608 flops with the 104 spare flops in
       them; scan shift PASS on the sign-off netlists (tile 4,862 flops,
       top 42,081) and the sign-off's structure check at both levels
   * - S2
     - The tile control's command registers run on the free-running clock,
       and the change's configuration bit, whose decode reads them, is on
       the gated clock. The nearest free spare flop can be a free-running
       one. The equivalence check then fails on that register, and moving
       its clock pin changes the frozen tree's sinks.
     - high
     - A spare flop's clock is part of its kind. The change islands'
       flops are on the gated clock, beside lane 0's accumulate loop and
       the tile control, and the ECO takes only a spare on the RTL's clock.
     - r20: the revision's 32 flops are spare flops whose clock root is the
       tile's clock gate (``spare_cells.tsv``); the frozen clock tree is
       unchanged and equivalence with the patched RTL passes
   * - S3
     - The release 1.1 ECO builds NOR3, AND5 and BUFx4f cells. An island of
       two-input gates and two buffer drives has none, so a metal-only ECO
       either stops or adds a cell.
     - medium
     - The ECO's gate list is the mapping onto the kit's kinds that sizes
       the islands.
     - r20: the revision's frozen check counts 0 cells added, removed,
       resized and moved, against a goal of 0
   * - S4
     - A regular grid of fixed islands ignores the soft channels in front
       of each SRAM pin edge (about 8% of the tile's core). Islands and
       their tie cells there crowd the pin access that limits the tile.
     - medium
     - No island lies in a macro halo or pin channel, and the CI floorplan
       check fails on one that does.
     - the floorplan check (``check_spares``, in ``make test``), seen to
       fail on a copy of the tile with island read0 moved 4 um into bank 0's
       pin channel; it passes on both levels of r20
