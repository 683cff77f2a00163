.. ======================================================================
.. interface.rst  Quagga-ABW ports, streams and registers
.. ======================================================================

=================================
Quagga-ABW Interface
=================================

1 Ports
=======

Every stream and APB port has a flop at the block boundary, and no output is
driven combinationally from an input. The ports are listed below by edge.

.. table:: Block ports

   ===============  ====  =====  ======  =========================================
   Port             Dir   Width  Edge    Use
   ===============  ====  =====  ======  =========================================
   clk              in    1      south   compute clock, 900 MHz
   rst_n            in    1      south   compute reset, synchronous, active low
   pclk             in    1      south   APB clock, 100 MHz, asynchronous
   presetn          in    1      south   APB reset, synchronous, active low
   ql_valid         in    1      west    query load beat valid
   ql_ready         out   1      west    query load beat accepted
   ql_data          in    512    west    query load beat
   ql_addr          in    11     west    beat address
   ql_last          in    1      west    last beat of a load
   kv_valid         in    1      west    key/value beat valid
   kv_ready         out   1      west    key/value beat accepted
   kv_data          in    256    west    key/value beat
   kv_first         in    1      west    first key row of a query block
   kv_block_end     in    1      west    last key row of a query block
   kv_last          in    1      west    last beat of a key row
   gr_valid         out   1      east    gradient beat valid
   gr_ready         in    1      east    gradient beat accepted
   gr_data          out   256    east    gradient beat
   gr_last          out   1      east    last beat of a key row
   sg_valid         out   1      east    score-gradient beat valid
   sg_data          out   64     east    four dS values
   sg_credit        in    1      east    one credit returned
   psel             in    1      south   APB select
   penable          in    1      south   APB enable
   pwrite           in    1      south   APB write
   paddr            in    12     south   APB byte address
   pwdata           in    32     south   APB write data
   prdata           out   32     south   APB read data
   pready           out   1      south   APB ready
   pslverr          out   1      south   APB error
   scan_en          in    1      south   scan shift enable
   scan_in          in    64     south   scan chain inputs
   scan_out         out   64     south   scan chain outputs
   ===============  ====  =====  ======  =========================================

All clk-domain ports are sampled and driven on the rising edge of ``clk``, and
the APB ports on the rising edge of ``pclk``.

2 Streams
=========

2.1 Handshake
-------------

``ql`` and ``kv`` use valid/ready. A beat transfers on a rising edge at which
both ``valid`` and ``ready`` are 1. The source must hold a beat stable until
it transfers. ``ready`` is a registered output and may fall or rise whether
or not ``valid`` is high.

``gr`` uses valid/ready in the other direction. Once ``gr_valid`` is 1 the
beat stays on ``gr_data`` and ``gr_last`` until it transfers.

``sg`` uses credits. The block sends a beat (``sg_valid`` = 1 for one cycle)
only when it holds a credit, and each cycle with ``sg_credit`` = 1 returns
one. The credit counter resets to zero, so the receiver must return its full
depth after every compute reset. A credit is counted from the edge that
first samples ``rst_n`` high onwards. The counter holds up to 255 credits.

2.2 Query load stream
---------------------

A load beat carries either two complete tile words of one query row or eight
L/D words.

.. table:: ql_addr

   ==========  ===========================================================
   Bits        Meaning
   ==========  ===========================================================
   [10]        0 query beat, 1 L/D beat
   [9:2]       query row r (L/D beat: first row, a multiple of 8)
   [1:0]       tile pair p (L/D beat: must be 0)
   ==========  ===========================================================

A query beat of row r and pair p carries the tile word of tile 2p in bits
[255:0] and of tile 2p+1 in bits [511:256]. In the tile word of tile t,
q_r[8t+k] is in bits [16k+15:16k] and do_r[8t+k] in bits [128+16k+15:128+16k],
for k = 0 to 7.

An L/D beat of first row r carries the L/D words of rows r to r+7, row r+k in
bits [64k+63:64k]. An L/D word holds L in bits [31:0] and D in bits [63:32],
both FP32.

Query row r holds head r[2:0] at position r[7:3], so the scheduler's order
0 to 255 interleaves the heads. A load may write its words in any order and
any number of times. Words that a load does not write keep their previous
contents. ``ql_last`` marks the last beat of a load.

The block accepts at most one query beat every 2 cycles and one L/D beat
every 8 cycles. A full load of 1,024 query beats and 32 L/D beats takes at
least 2,304 cycles.

A key row whose 24 beats were accepted before the ``ql_last`` handshake sends
its first score-gradient beat 44 cycles after that handshake, counted to the
edge at which the receiver samples it, when the last beat is a query beat,
and 50 cycles after it when the last beat is an L/D beat. Both figures are
one cycle longer when the handshake falls in slot cycle 0 (specification,
section 3.2), because a row starts only in slot cycle 0.
They hold when every earlier score-gradient beat has been sent, the block
holds a credit, the set has been taken since the last reset of either domain,
and neither reset is asserted in between. After a query beat, ``kv_ready``
must also be 1 in the two cycles that follow the handshake, so that no
key/value word takes the write bus first. The 44 cycles are 3 for the ingress
and the two tile words on the write bus, 4 until the query block state is
LOADED, which covers the tile's write-bus register and SRAM write, 0 or 1 to
the slot boundary, and 37 from the row start to the beat that carries the dS
of triple 3. The eight L/D writes of an L/D beat take 6 cycles more than two
tile words.

2.3 Key/value stream
--------------------

A key row is 24 beats. ``kv_first`` and ``kv_block_end`` are sampled on beat 0
and ignored on the others. ``kv_last`` must be 1 on beat 23 and 0 on the
others. A ``kv_last`` that breaks this rule sets STATUS.PROTOCOL_ERROR, and
the beat count still governs.

.. table:: Key row beats

   ======  ============================================================
   Beat    Contents
   ======  ============================================================
   0-3     k[16b+i] in bits [16i+15:16i], i = 0 to 15, for beat b
   4-7     v[16(b-4)+i] in bits [16i+15:16i]
   8-23    partials, beat 8+2t dK and beat 9+2t dV of dimensions 8t to
           8t+7, dimension 8t+i in bits [32i+31:32i]
   ======  ============================================================

The block accepts at most one key/value beat every 2 cycles.

2.4 Gradient stream
-------------------

Each key row leaves as 16 beats in the order of the partials in section 2.3
(beat 2t dK and beat 2t+1 dV of dimensions 8t to 8t+7), with ``gr_last`` on
beat 15. Rows leave in the order in which they arrived. A gradient beat can
be sent back as the partials of the same key row in a later pass unchanged.

2.5 Score-gradient stream
-------------------------

Each key row sends 64 beats of four dS values in triple order: beat b holds
dS of query rows 4b to 4b+3, row 4b+i in bits [16i+15:16i]. Masked pairs send
+0. The stream has no row marker, since every row sends exactly 64 beats.

At full rate the block sends a beat every 8 cycles. The credit round trip
is 5 + k cycles for a receiver that returns the credit k cycles after the
edge at which it takes the beat. It counts the beat's edge, the receiver's
edge, k, the two ``sg_credit`` delay stages and the counter. The block
therefore runs at full rate with a receiver depth of ceil((5 + k) / 8)
credits, which is 1 credit for k of 3 or less. A deeper receiver lets the
receiver hold its credits back for longer without stalling the block. The
block's own output buffer holds 4 beats, so the pipeline stalls 32 cycles
after the last credit has been used.

3 Registers
===========

The APB port decodes paddr[11:0] as a byte address. paddr[1:0] are ignored.
The registers are listed in the table below.

.. table:: Register map

   =======  ===========  ======  ============  ================================
   Offset   Name         Access  Reset         Contents
   =======  ===========  ======  ============  ================================
   0x000    CONTROL      RW      0x00000001    [0] MASK_EN, causal mask enable
   0x004    SCALE_C      RW      0x3F800000    c, FP32
   0x008    SCALE_G      RW      0x3F800000    g, FP32
   0x00C    Q_BASE       RW      0x00000000    [15:0] query base position
   0x010    K_BASE       RW      0x00000000    [15:0] key base position
   0x014    STATUS       RO      0x00000000    see below
   0x018    WINDOW       RW      0x00000000    [15:0] W, window length in key
                                               positions, 0 for no window
   =======  ===========  ======  ============  ================================

WINDOW exists from release 1.1. Release 1.0 has no WINDOW register, and
there offset 0x018 is an error offset.

Unused bits read as 0 and ignore writes. An access to offset 0x01C or above,
or a write to STATUS, completes after two wait states with ``pslverr`` = 1,
changes nothing and reads 0.

CONTROL holds only MASK_EN. Its reserved bits [31:1] ignore writes, so
software may write any value to them. There is no window enable bit, and
W = 0 turns the window off. W sets the sliding-window mask of the
specification, section 2.7, which is applied together with the causal mask.

STATUS reports the state of the compute side, as the table below shows.

.. table:: STATUS

   =======  ====================  ==============================================
   Bits     Name                  Meaning
   =======  ====================  ==============================================
   [0]      LOADED                the query block state is LOADED
   [1]      CONFIG_TAKEN          the compute side holds a set since its reset
   [2]      PROTOCOL_ERROR        sticky: ``kv_last`` or ``kv_first`` broke the
                                  rules of section 2.3 or 4
   [3]      STALLED               the stall register is set
   [31:16]  ROWS_DONE             key rows whose last gradient beat has left,
                                  since the compute reset, modulo 2^16
   =======  ====================  ==============================================

A read of CONTROL, SCALE_C, SCALE_G, Q_BASE, K_BASE or WINDOW returns the
APB side's value and completes after two wait states. A write, and a read of
STATUS, completes once the compute side has taken the set or returned its
status, which takes a number of ``pclk`` cycles that depends on the clock
ratio (about 6). A write or STATUS read that reaches the compute domain while
it is in reset waits until it leaves reset. A STATUS read that the compute
side answered before its reset returns that answer (section 5).

4 Key rows, blocks and configuration
====================================

A key row that carries ``kv_first`` restarts the key index j' at 0, so its key
position is K_BASE, and copies the pending configuration into the active set.
The row after a ``kv_block_end`` row and the first row after a compute reset
start a new block. Such a row should carry ``kv_first``. If it does not, it is
taken as if it did and PROTOCOL_ERROR is set. A ``kv_first`` row inside a
block restarts the key index and takes the configuration, and the block
continues.

The configuration set is CONTROL, SCALE_C, SCALE_G, Q_BASE, K_BASE and
WINDOW, and the window length W is taken together with the rest of it.
Configuration written over APB is applied at the next row that starts a block
or carries ``kv_first``, never within a running block. The set in use by rows
already started, W included, stays as it was.

5 Requests that meet
====================

The table gives the outcome wherever two requests can meet on one address or
resource. The first cycle after a reset is the cycle that begins at the edge
that first samples the reset input high. An APB transfer falls in that cycle
when its setup phase does.

.. table:: Outcomes of meeting requests

   ==================================================  ==================================================
   Case                                                Outcome
   ==================================================  ==================================================
   load beat while the block is LOADED                 ``ql_ready`` stays low until the block-end row has
                                                       done its last read, however late that row is
   key row while the block is EMPTY                    the row's beats may be written to the tiles, but
                                                       the row starts only after the last load write
   load beat and key/value beat in one cycle           both are accepted. The write bus takes a waiting
                                                       key/value word first. Neither changes the other's
                                                       result, since they write different storage
   ``kv_last`` and the first load beat together        as above: the load waits for the block-end row's
                                                       reads, in either order of arrival
   load writes the same row twice                      the last write wins
   partial beat for a bank still in use                the beat waits in the port register with
                                                       ``kv_ready`` low until the bank is free
   APB write while a block runs                        the block keeps its set. The next block-start or
                                                       ``kv_first`` row takes the new set
   APB write and a block-start row together            the row takes the set that was last taken by the
                                                       compute side before its start. The order is free
                                                       within the synchronizer delay
   WINDOW write while a block runs                     every row of the block that starts after the write
                                                       still uses the active W. The next block-start or
                                                       ``kv_first`` row takes the new W
   WINDOW write and a block-start row together         as for the other registers, the row takes the W of
                                                       the set last taken by the compute side before its
                                                       start, old or new. The order is free within the
                                                       synchronizer delay
   two APB writes                                      APB allows one transfer at a time, so they are
                                                       taken in order
   compute reset during traffic                        beats in flight are dropped, the block returns to
                                                       EMPTY and must be loaded again, the credit counter
                                                       is zero, the set is sent again. A compute reset
                                                       may lose the words of load beats accepted in the
                                                       16 cycles before the edge that first samples
                                                       ``rst_n`` low. Every other word keeps its contents
   STATUS read and a compute reset                     a read that the compute side answered before its
                                                       reset returns that word, and a read that reaches
                                                       it during the reset waits and returns a word taken
                                                       after it
   STATUS read and the set sent again after a compute  CONFIG_TAKEN reads 0 or 1. The order is free
   reset
   compute reset with a window active                  as above. The pending and active W are cleared to
                                                       0, and WINDOW keeps its value. The APB side sends
                                                       its set again, and the next block-start row waits
                                                       until that set is taken and then uses the W held
                                                       in WINDOW
   APB reset during traffic                            the running block is unaffected. The next block
                                                       waits for the reset set to be taken
   APB reset with a window active                      WINDOW is cleared to 0 and the APB side sends its
                                                       reset set. The running block keeps its active W
                                                       until the next block-start or ``kv_first`` row,
                                                       which waits until the reset set is taken and then
                                                       runs with W = 0, unless WINDOW has been written
                                                       again and that set taken before the row starts
   ``sg_credit`` during the compute reset              ignored. From the edge that first samples
                                                       ``rst_n`` high it is counted
   APB transfer in the first cycle after ``presetn``   completes as at any other time. A read of a
                                                       configuration register returns its reset value
                                                       (WINDOW reads 0), and a write completes once the
                                                       compute side has taken a set that holds it
   APB transfer in the first cycle after ``rst_n``     completes as at any other time. A write or STATUS
                                                       read completes once the compute side, out of
                                                       reset, has taken the set or returned its status
   stream beat in the first cycle after ``rst_n``      transfers once ``ready`` rises after the compute
                                                       logic has left reset, and is then handled as at
                                                       any other time
   stream beat in the first cycle after ``presetn``    accepted as at any other time. A row that starts a
                                                       block or carries ``kv_first`` waits until the
                                                       reset set is taken
   ==================================================  ==================================================
