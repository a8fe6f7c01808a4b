Bomu-BCU interface
==================

Bomu-BCU converts the residues of a polynomial from a source base of k moduli
p_0 .. p_(k-1), plus one redundant modulus m_r, into n_t target moduli
q_0 .. q_(n_t-1), and scales each result by the inverse of the source product
P = p_0 * ... * p_(k-1). For every coefficient x, given its residues
x_i = x mod p_i and x_r = x mod m_r, the unit returns

   r_j = (x * P^-1) mod q_j                         (base revision)

   r_j = (init_j + x * P^-1) mod q_j                (round-to-nearest revision,
                                                     with its enable bit set)

exactly, for 1 <= k <= 8 and 1 <= n_t <= 36. Its data arrive and leave on two
256-bit buses in the core clock ``clk``. Constants and control are written
through a four-phase register port in its own clock ``reg_clk``. Every number
that a test needs is given on this page or in the arithmetic section of the
plan.

Ports
-----

=============== ===== ===== ========= ============================================
Port            Dir   Width Clock     Function
=============== ===== ===== ========= ============================================
``clk``         in    1               core clock, 1.0 GHz
``rst_n``       in    1     async     core reset, active low
``sp_data``     in    256   clk       input beat, eight residues
``sp_valid``    in    1     clk       input beat offered
``sp_ready``    out   1     clk       input beat accepted when both are high
``ntt_data``    out   256   clk       output beat, eight residues
``ntt_valid``   out   1     clk       output beat offered
``ntt_ready``   in    1     clk       output beat taken when both are high
``reg_clk``     in    1               register port clock, 200 MHz
``reg_rst_n``   in    1     async     register port reset, active low
``reg_req``     in    1     reg_clk   request, four-phase
``reg_write``   in    1     reg_clk   1 for a write, 0 for a read
``reg_addr``    in    16    reg_clk   word address
``reg_wdata``   in    32    reg_clk   write data
``reg_ack``     out   1     reg_clk   acknowledge, four-phase
``reg_rdata``   out   32    reg_clk   read data, valid while ``reg_ack`` is high
``reg_err``     out   1     reg_clk   access refused, valid while ``reg_ack`` is high
``scan_en``     in    1     clk       scan shift enable, 0 in functional mode
``scan_in``     in    10    clk       scan chain inputs
``scan_out``    out   10    clk       scan chain outputs
=============== ===== ===== ========= ============================================

Scan chains 0 to 7 and 8 are clocked by ``clk`` and chain 9 by ``reg_clk``.
In functional mode ``scan_en`` must be 0 and ``scan_in`` is ignored.

Residues and beats
------------------

A residue travels in a 32-bit word with bits 31:28 zero. A beat carries eight
residues of one limb: residue word w (bits 32w+31:32w) belongs to coefficient
8c + w of the current block, where c = 0..7 is the beat's position in its
limb. A block is 64 coefficients.

Input, per block: k + 1 limbs of eight beats, in the order p_0, p_1, ..,
p_(k-1), m_r, so a block has 8(k + 1) beats. Beat c of limb i carries x_i of
coefficients 8c .. 8c + 7. Input residues must be canonical (x_i < p_i and
x_r < m_r); for other values the result is not specified.

Output, per block: n_t limbs of eight beats, in the order q_0 .. q_(n_t-1),
8 n_t beats a block. Beat c of limb j carries r_j of coefficients 8c .. 8c + 7,
each in [0, q_j).

Blocks leave in the order in which they arrived, and within a block the order
above is exact.

Moduli
------

Every modulus (p_i, m_r and q_j) lies strictly between 2^27 and 2^28. The p_i
are pairwise coprime, m_r and every q_j are coprime to P, and m_r > k. The
input x of every coefficient satisfies 0 <= x < P. These are the conditions
under which the result above is exact.

Bus handshakes
--------------

Both buses transfer a beat at a rising edge of ``clk`` at which valid and
ready are both high.

Input bus. ``sp_ready`` is low while no operation runs, while the core is in
reset, and once the operation has accepted all of its 8 blocks (k + 1) beats.
While an operation runs it may fall and rise at any edge, independently of
``sp_valid``. ``sp_valid`` and ``sp_data`` may change at any edge; a beat
offered while ``sp_ready`` is low is not taken, and a beat need not be held
until it is taken. Every beat transferred is kept.

Output bus. Once ``ntt_valid`` is high, it and ``ntt_data`` hold their values
until the beat is taken. ``ntt_ready`` may change at any edge, and the unit
acts on it in the cycle in which it is sampled: after a transfer at edge t, the
next beat (if one is ready) is on ``ntt_data`` with ``ntt_valid`` from edge t
on, so that with ``ntt_ready`` held high one beat can leave in every cycle.
While ``ntt_ready`` is low, the tiles stall; no residue is lost or repeated
for any pattern of ``ntt_ready``.

Latency. With ``ntt_ready`` high and the output bus otherwise empty, a
residue is on ``ntt_data`` with ``ntt_valid`` at most 13 cycles after the
cycle in which the final accumulate of its coefficient and target is
registered. Every tile produces the same slot of the same target in the same
cycle, so the eight residues of a beat are complete together. At the ports,
with neither bus stalling, the first output beat of a one-block operation
comes at most 37 + S cycles after its last input beat, with S as defined
under Throughput.

Throughput
----------

With S = ceil((k + 1) / 2), the block period, from the first output beat of
one block to that of the next, for every pair of consecutive blocks of an
operation, with neither bus stalling, is the largest of

========== ====================== ==========================================
Bound      Cycles a block         Largest
========== ====================== ==========================================
MAC        8 n_t S                n_t >= 4 at every k, n_t >= 2 at k = 1
input      8 (k + 1)              k = 1 and n_t = 1
reducer    8 (n_t + k + 1)        k >= 2 and n_t < 4 (n_t < 3 unless k = 3)
========== ====================== ==========================================

At k = 1 the reducer serves only the target sums, and its bound is 8 n_t.

The period equals the MAC bound exactly when that bound exceeds both others,
and at k = 1 with n_t >= 2. Otherwise the period is at most the largest bound
plus 24 cycles, the turnaround in which the last slot's redundant residue is
finished before the next block's MAC can start. This includes the three ties
of the MAC and reducer bounds, at (k, n_t) = (2, 3), (3, 4) and (5, 3), where
the reducer would have to be busy in every cycle.

A 2^16-coefficient polynomial (1,024 blocks) at k = 4 and n_t = 24 takes
1,024 x 576 = 589,824 cycles plus the pipeline fill. The workload run of the
testbench measures the period over at least eight whole blocks and prints
``FIGURE poly_cycles N`` with N = 1,024 x period + fill, where fill is the
time from the first input beat to the last output beat of its run less the
run's block count times the period.

Register port
-------------

The port is four-phase. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack`` rises. It
then lowers ``reg_req``, and must not raise it again until ``reg_ack`` has
fallen. ``reg_rdata`` and ``reg_err`` are valid while ``reg_ack`` is high,
and both are 0 while it is low. A write returns ``reg_rdata`` 0.
``reg_ack`` falls only after ``reg_req`` is low and the core's side of the
crossing has returned to idle, so a new request can never be answered with an
earlier request's response. Accesses are executed one at a time, in order.

``reg_err`` is 1 when an access is refused. A refused access has no effect on
any register or constant bank, and sets a bit in ``ERROR``.

Register map
------------

Addresses are word addresses on ``reg_addr``. Reads of the write-only spaces
return 0 with ``reg_err`` low. Any address not listed is unmapped: a read or
write there returns ``reg_err`` high, ``reg_rdata`` 0, and sets
``ERROR.BAD_ACCESS``.

=============== ============ ===== ======================================== ==========
Address         Name         Type  Fields                                   Reset
=============== ============ ===== ======================================== ==========
0x0000          ID           R     32'h4243_5501                            constant
0x0001          OPERATION    RW    [3:0] K (1..8), [13:8] NT (1..36)        K=1, NT=1
0x0002          BLOCKS       RW    [15:0] block count (1..65535)            1
0x0003          CONTROL      W     [0] START                                reads 0
0x0004          STATUS       R     [0] BUSY, [1] DONE                       0
0x0005          ERROR        RW1C  [0] WRITE_BUSY, [1] START_BUSY,          0
                                   [2] BAD_ACCESS, [3] BAD_VALUE
0x0100          TILE_CONFIG  W     [0] ROUND (reserved in the base           --
                                   revision), [31:1] reserved
0x0101..0x010F  (reserved)   W     tile configuration space, ignored        --
0x0200..0x02FF  BANK0        W     lane 0 constant bank, word = addr[7:0]   not reset
0x0300..0x03FF  BANK1        W     lane 1 constant bank, word = addr[7:0]   not reset
=============== ============ ===== ======================================== ==========

Reserved and unused bits read as 0 and are ignored on writes.

OPERATION and BLOCKS. A write with K outside 1..8, NT outside 1..36, or a
block count of 0 is refused (``BAD_VALUE``).

CONTROL. Writing 1 to START, while no operation runs, starts one operation
with the current OPERATION and BLOCKS and the constants now in the banks.
Writing 0 does nothing.

STATUS. BUSY is 1 from an accepted START until the last output beat of the
operation has been taken. DONE is set when BUSY falls and cleared by the next
accepted START. A read returns the values at some cycle between the request
and the acknowledge.

ERROR. Each bit is set by the event named below and stays set until a write
with a 1 in its position. Reads do not clear it.

=========== =============================================================
Bit         Set by
=========== =============================================================
WRITE_BUSY  a write to OPERATION, BLOCKS, the tile configuration space or
            a bank while BUSY is 1
START_BUSY  a write of START = 1 while BUSY is 1
BAD_ACCESS  any access to an unmapped address, or a write to ID or STATUS
BAD_VALUE   a write to OPERATION or BLOCKS with a value out of range
=========== =============================================================

Each of these accesses returns ``reg_err`` and has no other effect. A write
that is both out of range and made while BUSY sets both WRITE_BUSY and
BAD_VALUE. Writes to
the tile configuration space and banks go to all eight tiles at once.

Conflicts on one address or resource
------------------------------------

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
constant or configuration write while BUSY       refused, ``reg_err``, WRITE_BUSY set
START while BUSY                                 refused, ``reg_err``, START_BUSY set; the
                                                 running operation is not disturbed
START while idle, data already waiting on        the operation takes beats from the first
``sp_data``                                      edge at which ``sp_ready`` is high
read of STATUS in the cycle in which BUSY falls  either value, with DONE consistent with BUSY
write of ERROR while idle or busy                always accepted
register access while ``rst_n`` is low           see Resets
input beats offered while idle                   not taken (``sp_ready`` low)
``ntt_ready`` low for any length                 the unit stalls, nothing lost or repeated
================================================ ==============================================

Clocks
------

``clk`` and ``reg_clk`` are asynchronous to each other. In functional mode
``clk`` runs at up to 1.0 GHz and ``reg_clk`` at up to 200 MHz. In scan shift
both run at 100 MHz with ``scan_en`` high. Either clock may stop while both
resets are high, and the unit goes on from where it stopped when the clock
returns.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own clock. Both clocks must run while either reset is low.

============= ======================================= ==========================================
Reset         Minimum low time                        Clears
============= ======================================= ==========================================
``rst_n``     32 ``clk`` cycles and 8 ``reg_clk``     every register of the core, both bus
              cycles, whichever is longer             paths, the operation in progress, and
                                                      OPERATION, BLOCKS, STATUS and ERROR
``reg_rst_n`` 4 ``reg_clk`` cycles and 8 ``clk``      the register port's own state and any
              cycles, whichever is longer             access in progress on it
============= ======================================= ==========================================

The constant banks keep their contents through both resets.

Core reset alone. From the edge at which ``rst_n`` falls, ``sp_ready`` and
``ntt_valid`` are low (forced by the asynchronously asserted reset), so no
beat is exchanged in any cycle in which ``rst_n`` is low. Beats in flight and
the operation in progress are discarded. After ``rst_n`` rises, the core
leaves reset within 8 ``clk`` cycles, with BUSY = 0 and all registers at their
reset values.

The register port is not reset by ``rst_n``. For an access in progress when
``rst_n`` falls:

- if its response had already crossed to the ``reg_clk`` side, or crosses
  within the three ``reg_clk`` edges in which the port learns of the reset,
  it is acknowledged normally;
- otherwise it is answered with ``reg_err`` high and ``reg_rdata`` 0 once the
  port has seen the reset end. A write answered so may have been carried out
  before the reset; a register so written is cleared by the reset, and a bank
  word may hold the new or the old value.

A request raised while the core is in reset waits and is answered with
``reg_err`` once the port has seen the reset end. The port learns that
``rst_n`` has risen through the same synchronizer, so a request raised up to
three ``reg_clk`` edges after that rise can still be answered this way. No
access is ever carried out twice, and every request receives exactly one
acknowledge. ``ERROR`` is not set by these answers, since the core reset
clears it.

Register port reset alone. While ``reg_rst_n`` is low, ``reg_ack``,
``reg_err`` and ``reg_rdata`` are 0 and no request is taken. An access in
progress is abandoned: it may or may not have been carried out, and it is not
acknowledged. After ``reg_rst_n`` rises the port takes a new request once
the core has dropped its response to the abandoned one. A request raised
while ``reg_rst_n`` is low and still high when it rises is taken as a new
request. The core, the buses and an operation in progress are not disturbed.

Both resets together behave as the core reset with no access in progress.
A request raised up to three ``reg_clk`` edges after the later of the two
rises is answered either with ``reg_err`` and no effect, or normally.

Round-to-nearest revision
-------------------------

The round-to-nearest revision (``bcu_top_rne``) has the ports, register map,
timing and handshakes of the base revision and gives TILE_CONFIG bit 0 a
function, ROUND. With ROUND clear its results are those of the base
revision. With ROUND set, every residue of an operation is

   r_j = (init_j + x * P^-1) mod q_j

where init_j is bits 27:0 of BANK0 word 144 + j (bits 31:28 are ignored) and
x is the value whose residues arrived on ``sp_data``. Every 28-bit init_j
gives this result exactly. The unit checks neither init_j nor the input. The
init_j and the shift of the source residues under which r_j rounds an
accelerator coefficient to the nearest integer are given in the plan's
section on this revision, and meeting them is the software's part. The
redundant residue must be that of the same shifted value, as in the base
revision it is that of x. Adding h = floor(P / 2) to x_r instead is off by
P mod m_r whenever x + h >= P, and the result is then not specified.
Throughput and latency do not depend on ROUND.

=============== ============ ===== ========================================== ==========
Address         Name         Type  Fields                                     Reset
=============== ============ ===== ========================================== ==========
0x0100          TILE_CONFIG  W     [0] ROUND: every target sum starts from    ROUND = 0
                                   init_j, [31:1] reserved
=============== ============ ===== ========================================== ==========

A write to TILE_CONFIG goes to all eight tiles and is refused while BUSY is 1,
as every write to the tile configuration space is. So ROUND stays constant
through an operation, and an operation uses the value that ROUND has when its
START is accepted. TILE_CONFIG stays write-only: a read returns 0 with
``reg_err`` low whatever ROUND holds, so software keeps its own copy. ID reads
the same value in both revisions.

``rst_n`` clears ROUND to 0, and ``reg_rst_n`` alone leaves it unchanged.
BANK0, and with it every init_j, keeps its contents through both resets.

=================================================== ===============================================
Case                                                Outcome
=================================================== ===============================================
TILE_CONFIG write while BUSY                        refused, ``reg_err``, WRITE_BUSY set, ROUND
                                                    unchanged
TILE_CONFIG write acknowledged, then START          the operation uses the new ROUND
write to 0x0101..0x010F                             accepted, ROUND unchanged
read of TILE_CONFIG                                 0 with ``reg_err`` low
``rst_n`` low during a TILE_CONFIG write            ROUND is 0 after the reset, whichever answer
                                                    the write receives
``reg_rst_n`` low during a TILE_CONFIG write        ROUND holds either the old or the new value
                                                    and should be written again
TILE_CONFIG write raised in the first ``reg_clk``   answered with ``reg_err`` without effect,
cycle after ``rst_n`` rises                         because the port has not yet seen the reset
                                                    end. ROUND stays 0.
TILE_CONFIG write raised in the first ``reg_clk``   carried out and acknowledged normally once the
cycle after ``reg_rst_n`` rises                     port has left reset. ROUND holds the new value.
=================================================== ===============================================
