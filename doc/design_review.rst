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
       test separates it.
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
