.. ======================================================================
.. specification.rst  Quagga-ABW block specification
.. ======================================================================

=====================================
Quagga-ABW Block Specification
=====================================

1 Function
==========

Quagga-ABW computes the key and value gradient updates of grouped-query
attention backward for one key-value head of dimension 64 that is shared by
eight query heads. The block holds one query block of 256 rows (8 heads x 32
positions) in SRAM, and processes key rows one at a time. For key row j and
query row r it forms the quantities below. The arithmetic of every step is
fixed in section 2, so the block is bit-exact against the reference model.

.. table:: Quantities formed for one triple (head, query position, key row)

   =========  ===========================================================
   Quantity   Definition
   =========  ===========================================================
   s          sum over d of q_r[d] k_j[d] (tile partials, fixed FP32 tree)
   dp         sum over d of do_r[d] v_j[d], formed the same way
   P          BF16 of exp2(c s - L_r), zero where the mask hides (r, j)
   dS         BF16 of P (g (dp - D_r)), zero where the mask hides (r, j)
   dV_j[d]    dV_j[d] + P do_r[d], FP32 with subnormals flushed
   dK_j[d]    dK_j[d] + dS q_r[d], FP32 with subnormals flushed
   =========  ===========================================================

q_r and do_r are the query and output-gradient rows held in SRAM, k_j and v_j
the key and value rows of the current key row, and L_r and D_r the row's
log-sum-exp (base 2) and its output-gradient/output dot term. c and g are
FP32 scale registers written over APB.

A key row arrives on the key/value stream as its key, value and incoming dK
and dV partials. The block runs the 256 query rows of the resident block
against it, one triple every 2 cycles, and returns the updated dK and dV on
the gradient stream. Every dS also leaves on the score-gradient stream for
the query-gradient pass of the matrix engine. Key rows overlap, so a loaded
block sustains one triple every 2 cycles across key rows.

The datapath follows the processing array of *Robust and Energy Efficient Deep
Learning Systems*, section 7.2.1 (with the accelerator overview of section
2.2): processing elements share one operand, each sums its products in an
adder tree, and the sums feed an accumulation unit. The approximate adders of
chapter 3 and the quantization of section 5.4 of that work are not used.

2 Arithmetic
============

2.1 Number formats
------------------

Inputs (q, do, k, v) are BF16. Partial gradients, s, dp, L, D, c and g are
FP32. P and dS are BF16. The rules below hold for every operation of the
block.

.. table:: Operand classes

   ==============================  ==========================================
   Encoding                        Read as
   ==============================  ==========================================
   exponent 0, any mantissa        zero (subnormal inputs are flushed)
   exponent all ones, mantissa 0   infinity of its sign
   exponent all ones, mantissa≠0   NaN
   other                           normal number
   ==============================  ==========================================

Zero has no sign in this block. Every zero result is encoded as +0. Every NaN
result is the canonical quiet NaN (FP32 0x7FC00000, BF16 0x7FC0).

2.2 FP32 operations
-------------------

fadd(a, b) and fmul(a, b) compute the exact result of the operands as read
above, and round it to a 24-bit significand, nearest-even, with an unbounded
exponent. The rounded result is then encoded as follows.

.. table:: Encoding of a rounded FP32 result

   ==================================  ======================================
   Rounded result                      Encoded as
   ==================================  ======================================
   exactly zero                        +0
   biased exponent 0 or below          +0 (flushed after rounding)
   biased exponent 255 or above        infinity of the result's sign
   otherwise                           normal FP32
   ==================================  ======================================

NaN results: either operand NaN, infinity minus infinity in fadd, and zero
times infinity in fmul. An infinite operand otherwise gives the infinity of
IEEE 754. fsub(a, b) is fadd(a, -b), where negation flips the sign bit.

bmul(a, b) of two BF16 values is fmul of the two values widened to FP32. The
product of two 8-bit significands fits in 16 bits, so bmul rounds only at the
exponent limits.

bf16(x) of an FP32 value rounds its significand to 8 bits, nearest-even. NaN
gives 0x7FC0, infinity stays infinity, zero gives 0x0000, and a rounding that
carries past the largest exponent gives infinity.

2.3 Tile partial (dot unit)
---------------------------

A tile forms the partial of 8 products p_i = a_i b_i (a_i, b_i BF16) as
follows.

1. Special cases. If any operand is NaN, or a product is zero times infinity,
   or products of both infinite signs occur, the partial is NaN. Otherwise, if
   any product is infinite, the partial is that infinity.
2. Each product with two nonzero finite operands has sign s_i, exponent
   E_i = e_a + e_b (sum of the biased exponents) and significand
   m_i = m_a m_b, a 16-bit integer (the 8-bit significands include the hidden
   bit). Its value is m_i 2^(E_i - 268). Products with a zero operand are left
   out.
3. E_max is the largest E_i. Each product is aligned into a 32-bit window
   whose top bit is worth 2^(E_max - 253):
   A_i = floor(m_i 2^16 / 2^(E_max - E_i)). Bits shifted out are dropped, and
   A_i is 0 where E_max - E_i is 32 or more.
4. S = sum of (-1)^s_i A_i, an exact signed integer.
5. The partial is the exact value S 2^(E_max - 284), rounded and encoded as in
   section 2.2. S = 0, or no product left after step 2, gives +0.

The window keeps 16 bits below the least significant bit of the largest
product, so the truncation errs by less than 8 units of 2^(E_max - 284).

2.4 Cross-tile sum
------------------

The top sums the eight tile partials x0 to x7 (tile t holds dimensions 8t to
8t+7) in one fixed order:

    s = fadd(fadd(fadd(x0, x1), fadd(x2, x3)), fadd(fadd(x4, x5), fadd(x6, x7)))

dp is formed from the tiles' dp partials in the same order.

2.5 exp2
--------

exp2(x) of an FP32 value x gives a BF16 value.

1. NaN gives 0x7FC0. +infinity, or x of 128 or more, gives +infinity (0x7F80).
   -infinity, or x of -128 or less, gives 0.
2. Otherwise X = floor(x 2^16), a signed integer, taken exactly from x.
   n = floor(X / 2^16) and F = X - n 2^16, so 0 <= F < 2^16.
3. i = floor(F / 2^10), the top 6 bits of F, and r = F mod 2^10.
4. The table holds T[i] = floor(2^(i/64) 2^16 + 0.5) for i = 0 to 63 (T[0] =
   65536, T[32] = 92682, T[63] = 129660).
5. The first-order polynomial gives M = T[i] + floor(T[i] r 45426 / 2^32),
   where 45426 = round(ln 2 x 2^16).
6. The result is bf16 of the exact value M 2^(n - 16), rounded to 8
   significant bits, nearest-even, and encoded as in section 2.2 (a biased
   exponent of 0 or below gives 0, of 255 or above gives infinity).

M lies between 2^16 and 2^17 for every F (its largest value is 131062), and
its relative error against 2^(F/2^16) stays below 2^-13, well inside the BF16
rounding of the result.

2.6 Probability and score gradient
----------------------------------

For triple (r, j) the top computes the steps below in this order, each FP32
step rounded as in section 2.2.

.. table:: Softmax steps

   ====  ==========================  ==========================
   Step  Operation                   Result
   ====  ==========================  ==========================
   1     x1 = fmul(c, s)             FP32
   2     x2 = fsub(x1, L_r)          FP32
   3     P0 = exp2(x2)               BF16
   4     y1 = fsub(dp, D_r)          FP32
   5     y2 = fmul(g, y1)            FP32
   6     y3 = fmul(P0 as FP32, y2)   FP32
   7     dS0 = bf16(y3)              BF16
   8     P, dS = P0, dS0 or 0, 0     masked pair is zero
   ====  ==========================  ==========================

Step 8 forces both P and dS to +0 where the mask hides the pair, whatever
steps 1 to 7 gave, NaN included.

2.7 Mask
--------

The query position of SRAM row r is qpos = Q_BASE + r[7:3], and the key
position of key row j is kpos = K_BASE + j', where j' counts key rows from 0
at the last row that carried ``kv_first``. Both sums are 16 bits and wrap.
A pair is masked when either of the two rules below holds. W is WINDOW[15:0].

.. table:: Mask rules

   ======  ==========================================================
   Rule    Pair masked when
   ======  ==========================================================
   causal  CONTROL.MASK_EN = 1 and kpos > qpos (unsigned)
   window  W > 0 and (qpos - kpos) mod 2^16 >= W
   ======  ==========================================================

W = 0 turns the window off, so that only the causal rule applies, as in
release 1.0. With W > 0 the window rule leaves exactly the W key positions
qpos - W + 1 to qpos (mod 2^16) unmasked. Because the difference is taken
modulo 2^16, this range wraps past zero when qpos < W - 1, and the causal
rule then also masks the wrapped positions, which lie above qpos. For
example, qpos = 1 and kpos = 2^16 - 1 are 2 apart, so the window keeps the
pair for W >= 3 while MASK_EN = 1 masks it.

Note that the window masks later key positions even without the causal
rule. A position kpos = qpos + d (mod 2^16, 1 <= d < 2^16) lies at a
difference of 2^16 - d and is masked whenever d <= 2^16 - W. With
MASK_EN = 0 and W > 0, kpos = qpos + 1 is therefore always masked, and
W = 2^16 - 1 is the only value that masks no other position. The table
below gives the key positions left unmasked for a query at qpos.

.. table:: Unmasked key positions

   ==============  =======  ================================================
   W               MASK_EN  Key positions left unmasked
   ==============  =======  ================================================
   0               0        all
   0               1        0 to qpos
   1               0 or 1   qpos only
   2 to 2^16 - 1   0        qpos - W + 1 to qpos, mod 2^16
   2 to 2^16 - 1   1        max(0, qpos - W + 1) to qpos
   2^16 - 1        0        all but (qpos + 1) mod 2^16
   2^16 - 1        1        0 to qpos, except that qpos = 2^16 - 1 also
                            loses kpos = 0
   ==============  =======  ================================================

A pair masked by either rule gives P = dS = +0 at step 8 of section 2.6.
Both rules are evaluated in the scheduler with the active set of the
triple's own row, and the mask reaches the softmax for step 8 at the same
point of the pipeline with or without a window.

2.8 Accumulation
----------------

Each tile holds the row's dK and dV for its 8 dimensions. The incoming
partials load the accumulators, and every triple t = 0 to 255 of the row then
updates them in triple order:

    dV[d] = fadd(dV[d], bmul(P, do_r[d]))
    dK[d] = fadd(dK[d], bmul(dS, q_r[d]))

A masked triple adds zero, which still flushes a subnormal partial and
canonicalizes a NaN. Its P and dS are +0 and pass through the same
multiply, so an infinite q_r[d] or do_r[d] makes that update NaN
(section 2.2), masked or not. The accumulators after triple 255 leave on the gradient
stream.

3 Structure and pipeline
========================

3.1 Units
---------

Each of the eight tiles ``u_tile0`` to ``u_tile7`` owns dimensions 8t to 8t+7
and holds its own 256x256 SRAM. An SRAM word holds the tile's eight query and
eight output-gradient values of one row. The top sends each tile only an
8-bit read address and a few control bits per triple, and broadcasts P and dS
back.

.. table:: Tile units

   ====================  ====================================================
   Unit                  Contents
   ====================  ====================================================
   SRAM wrapper          256x256 SRAM, one read or write a cycle, and
                         from release 1.2 the SRAM's clock gate
   operand register      one 256-bit register, loaded by phase A and phase B
   K/V banks             two banks of 8 keys and 8 values (BF16)
   multipliers           LANES = 16 BF16 multipliers, exact products
   dot unit              align, truncate, sum and round of section 2.3, once
                         a cycle
   accumulate adders     8 FP32 adders, each serving dV then dK of one
                         dimension, with a bypass of the sum
   accumulator banks     two banks of 8 dK and 8 dV (FP32)
   partial port          32-bit register, s then dp
   drain port            64-bit register, two accumulators a cycle
   ====================  ====================================================

.. table:: Top units

   ======================  ==================================================
   Unit                    Job
   ======================  ==================================================
   query ingress           load beats to tile SRAM words and to the L/D SRAM
   key/value ingress       24 beats a key row onto the tile write bus
   write bus               one 256-bit word to one or two tiles a cycle
   scheduler               256 triples a key row, phase A and phase B reads,
                           the active set with its W, and the window compare
                           beside the causal compare of section 2.7
   configuration receiver  the pending set with its W, and the status word,
                           in the ``clk`` domain
   L/D SRAM                256x64, L_r and D_r of each query row
   reduction               one fixed FP32 tree, s then dp, every cycle
   softmax                 steps 1 to 8 of section 2.6
   broadcast               P, dS and a valid, registered once, to all tiles
   score-gradient egress   four dS a beat, credit counter, output buffer
   gradient egress         16 beats a key row from the tiles' drain ports
   stall                   one register fed by score-gradient back-pressure
   APB registers           CONTROL, SCALE_C, SCALE_G, Q_BASE, K_BASE and
                           WINDOW, and the status read, in the ``pclk`` domain
   reset pipelines         edge registers and distribution stages
   ======================  ==================================================

3.2 Slot schedule
-----------------

Triples are issued one per 2-cycle slot. Slot cycle k is the cycle number
modulo 2 of the scheduler's slot counter. A tile has LANES = 16
multipliers, and each phase uses all of them in one cycle.

.. table:: Multiplier use in slot t

   ==========  ======================================  ======================
   Slot cycle  Lanes compute                           Result goes to
   ==========  ======================================  ======================
   0           q_r[d] k_j[d] and do_r[d] v_j[d],       dot unit, then the s
               triple t (phase A)                      and dp partials
   1           P do_r'[d] and dS q_r'[d],              dV and dK
               triple t - N (phase B)                  accumulators
   ==========  ======================================  ======================

The phase B offset is N = 13 slots. Each tile reads its SRAM in every
cycle: phase A for triple t and phase B for triple t - 13. No query or
output-gradient row is held in flops while the top computes P and dS.

From release 1.2 the SRAM's clock passes a clock gate of its own,
enabled by the SRAM's chip enable (a read or a write), so the macro sees
a clock edge only in the cycles that access it. Its view draws the
power of the clock pin on every edge, and the workload accesses the
SRAM in 57% of the cycles (R035). The ports and every register of the
tile behave as before, cycle by cycle.

The dot unit sums eight products a cycle. The s products enter it in the
cycle after the multiply, and the dp products are held one cycle and enter
in the next, so the partial port sends s and then dp, and the dot unit is
busy in every cycle. The eight accumulate adders take the dV updates in one
cycle and the dK updates in the next.

The table below numbers the clock edges of triple t from the edge 2t that
loads its phase A operands. A register loaded at edge e holds the new value
in cycle e.

.. table:: Pipeline of triple t, without stalls

   ========================================  =========
   Event                                     Edge
   ========================================  =========
   top scheduler register holds phase A      2t - 3
   tile address register holds phase A       2t - 2
   SRAM reads phase A (address taken)        2t - 1
   operand register loaded (q_r, do_r)       2t
   product registers, q k and do v           2t + 1
   tile partial port, s / dp                 2t + 4, 2t + 5
   top partial registers, s / dp             2t + 5, 2t + 6
   P and dS ready at the broadcast input     2t + 24 at the latest
   top broadcast register                    2t + 25
   tile broadcast register                   2t + 26
   top scheduler register holds phase B      2t + 24
   tile address register holds phase B       2t + 25
   SRAM reads phase B                        2t + 26
   operand register loaded (q_r, do_r)       2t + 27
   product registers, P do and dS q          2t + 28
   dV accumulators updated                   2t + 30
   dK accumulators updated                   2t + 31
   ========================================  =========

The latency of a triple, from its phase A SRAM read to its last accumulator
update, is therefore 32 cycles, the bound. N is the smallest offset at
which the phase B operands meet the tile broadcast register of the same
triple. The top has 19 cycles from its partial registers to its broadcast
register. The reduction and softmax take 17 of them (one for the landing
register behind the partial registers, two for each FP32 add or multiply,
three for exp2, one for the BF16 rounding of dS), and the result waits in
the softmax output register for the broadcast edge. Each step of section
2.6 has a unit of its own, since a new triple enters every 2 cycles. The
partial registers stand at the tiles' pins and the landing registers at
the tree, so that a partial crosses the south band in a cycle of its own.

Each accumulator is updated once every 2 cycles, and the adder takes two
cycles, so the sum of triple t is written one edge after the adder reads
the operand for triple t + 1. The adder's result is therefore bypassed
into the accumulator operand register, and an update never reads the
accumulator register while the previous sum is still in the adder
(design review, RA-2).

The scheduler forms the mask of a triple as it enters record 1, from the
record and take registers. Those registers load only on an unstalled
edge of slot cycle 0, so the causal and window compares into record 1
have two ``clk`` periods (design review, RB-5). Release 1.1 states this
as a multicycle path, and an assertion checks that the record gate never
opens on two edges in a row.

3.3 Key rows and query blocks
-----------------------------

Key row j uses K/V bank j mod 2 and accumulator bank j mod 2, where j counts
key rows since the compute reset.

- A K/V bank is free once the last phase A multiply of its previous row has
  been done. A key or value beat is written to the tiles only when its bank is
  free.
- An accumulator bank is free once its previous row's last dK update has been
  done and its last drain word has been read. A partial beat is written only
  when its bank is free (DR-1).
- A row starts when its 24 beats have been written, the query block is
  loaded, and (for a row that starts a block or carries ``kv_first``) the
  configuration has been taken. Its first triple then follows the previous
  row's last triple with no gap.

The query SRAMs hold one query block at a time. The load window follows the
state machine below, which settles the order of loads and key rows.

.. table:: Query block state

   =======  ===============================  =================================
   State    Meaning                          Leaves when
   =======  ===============================  =================================
   EMPTY    after reset, or after a block    the write of the load's
            ends; load beats are accepted    ``ql_last`` beat has landed
   LOADED   rows run against the block;      the row that carried
            load beats wait                  ``kv_block_end`` has taken the data
                                             of its last SRAM and L/D read
   =======  ===============================  =================================

A load for the next block can therefore never overwrite query rows that a
row of the current block still needs, however late that row is. A source
that sends the whole next load before the next key row does not wait, since
the window opens as soon as the block-end row has read its last row.

3.4 Gradient drain
------------------

The gradient egress drains an accumulator bank one tile at a time, one 64-bit
word a cycle, and gathers four words into each 256-bit gradient beat. A row
takes at least 64 cycles to drain. The egress requests a word only when its
buffer has room for it, so drain words are never lost and the drain needs no
stall. Gradient back-pressure holds back only the drain, and through the bank
rule of section 3.3 the start of a later row.

4 Stall
=======

The stall register at the top is set when the score-gradient output buffer
cannot take every dS that the pipeline can still deliver, because credits
have run out. On the next cycle it freezes every compute pipeline register of
the top and of all eight tiles through clock-gate enables.

.. table:: Clock-gate enables

   =======================================  ===================================
   Registers                                Enable
   =======================================  ===================================
   data registers of the pipeline           reset or (incoming valid and not
                                            stall)
   valid bits, slot counter, scheduler      reset or not stall
   counters
   ingress, write bus, tile write           reset or incoming valid (never
   registers, SRAM writes                   stalled)
   egress, drain, credit counter,           reset or incoming valid (never
   ``sg_credit`` delay stages               stalled)
   =======================================  ===================================

Valid bits keep the slot moving through bubbles, so a stage behind a bubble
never repeats its triple, and the synchronous reset reaches every flop with
its gate open (DR-6).

The write path is not frozen. It writes only free banks and an SRAM that has
no read outstanding, so a beat on the bus during a stall lands as it would
without one, and no beat is lost (design review, S-3).

During a stall the tile SRAM reads again the row that it took on the edge
before the stall acted. The frozen address register already holds the next
row, so while the stall is high the SRAM's address and chip enable come
from the read stage, which holds the row taken and its valid bit, and
write enable stays off. On release the operand register takes the word of
its own triple, and the next read takes the address register's row (design
review, DR-5 and RA-1).

The score-gradient output buffer holds 4 beats. The stall is set when the
buffer and the beat being gathered could not take one more beat after the
stall acts, and cleared when they can.

5 Resets
========

Both resets are synchronous and active low at the ports.

.. table:: Reset distribution

   ===========  ================================================  =============
   Reset        Path                                              Depth
   ===========  ================================================  =============
   ``rst_n``    edge register, top distribution register, and in  2 at the top,
                each tile one more register                       3 in a tile
   ``presetn``  edge register, then the APB registers             1
   ===========  ================================================  =============

A compute reset alone clears every compute register but the handshake state
of the configuration receiver (section 6): the pipeline, the banks' states,
both egress units, the credit counter and the query block state, which
returns to EMPTY. The pending and active sets return to their reset
values, so W is 0 on the compute side, while WINDOW keeps its value. SRAM
contents stay, but the block must be loaded again. The compute side then
asks the APB side for the whole register set, and the first row of the next
block waits until it has been taken, so that row runs with the W held in
WINDOW. The score-gradient credit counter resets to zero, and the receiver
returns its depth after the reset. ``sg_credit`` passes through as many
unreset delay stages as the counter's reset passes, so every credit from the
edge that first samples ``rst_n`` high onwards is counted (design review,
S-4).

An APB reset alone returns the registers to their reset values (WINDOW to
0), and the APB side then sends that whole set to the compute side. A block
already running keeps the values it took at its first row or last
``kv_first`` row, its active W included. The first row of the next block
waits until the APB side has left reset and its set has been taken, so no
block runs with a set that software can no longer read back (design review,
S-5). A row with ``kv_first`` inside a running block, which also takes a
set, waits in the same way and takes the reset set. STATUS is compute-side
state, and an APB reset leaves it unchanged.

At power-up both resets are asserted together for at least four cycles of
their own clocks, and a reset asserted alone also lasts at least four cycles
of its own clock. They may be released in either order, since the compute
side takes no set until the APB side has left reset and sent one.

While the logic behind a port is in reset the port accepts nothing:
``ql_ready``, ``kv_ready`` and ``pready`` are low, and ``gr_valid`` and
``sg_valid`` are low. ``ql_ready``, ``kv_ready`` and ``gr_valid`` are low
from the first edge after the one that first samples ``rst_n`` low, and
``sg_valid`` from the second. The ready outputs rise at the earliest at the
second edge after the one that first samples ``rst_n`` high.

6 Configuration crossing
========================

Configuration crosses from ``pclk`` to ``clk`` by a four-phase
request/acknowledge handshake with two-flop synchronizers behind a wrapper.
The APB side holds the whole set (CONTROL, SCALE_C, SCALE_G, Q_BASE, K_BASE,
WINDOW) stable while its request is high. The compute side copies it into its
pending set when the synchronized request rises, and raises its acknowledge.
A status read uses the same handshake, and the compute side holds its status
word stable while its acknowledge is high. The acknowledge, its request
synchronizer and the status word keep their state through a compute reset.
In reset the compute side takes nothing, and its acknowledge falls only with
the request. A read that the compute side answered before its reset therefore
returns the word of that acknowledge, and a read that reaches it during the
reset is answered with a word taken after it.

The APB side sends the set after each APB write, after its own reset, and
whenever the compute side signals, through a synchronizer, that it holds no
set. An APB write completes only once its set has been taken. The compute
side copies the pending set into the active set at the start of each row
that carries ``kv_first`` (or follows a block end or reset), never in the
middle of a block (DR-4). A WINDOW write during a block therefore takes
effect at the next such row, as a write of any other register does. No
combinational path crosses between the domains.

7 Tile interface
================

The tile partition ``quagga_tile`` is hardened once and placed eight times.
Its ports are registered on the tile side, except ``stall``, which drives the
clock-gate enables directly so that it acts on the next cycle.

.. table:: Tile ports

   ==================  ====  =========  ========================================
   Port                Dir   Width      Use
   ==================  ====  =========  ========================================
   clk                 in    1          compute clock
   rst                 in    1          distributed reset, active high
   scan_en             in    1          scan shift enable, clock-gate test
   scan_in             in    6          scan chain inputs
   scan_out            out   6          scan chain outputs
   tile_id             in    3          tile number, tied at the top
   stall               in    1          freeze of the compute pipeline
   wb_valid            in    1          write bus word valid
   wb_kind             in    3          0 SRAM word, 1 keys, 2 values,
                                        3 dK partial, 4 dV partial
   wb_tiles            in    8          tiles that take the word, one bit each
   wb_bank             in    1          K/V or accumulator bank
   wb_addr             in    8          SRAM row
   wb_data             in    256        word
   cmd_valid           in    1          read command valid
   cmd_phase_b         in    1          0 phase A, 1 phase B
   cmd_addr            in    8          SRAM row
   cmd_bank            in    1          K/V bank (A) or accumulator bank (B)
   bc_valid            in    1          broadcast valid
   bc_p                in    16         P (BF16)
   bc_ds               in    16         dS (BF16)
   part_valid          out   1          partial valid
   part_data           out   32         s, then dp on the next cycle
   drain_valid         in    1          drain word request
   drain_tile          in    3          tile that answers
   drain_bank          in    1          accumulator bank
   drain_word          in    3          word 0 to 7
   drain_data          out   64         word, zero from the other tiles
   ==================  ====  =========  ========================================

Keys and values: a write-bus word of kind 1 or 2 carries the keys or values
of a tile pair, and each tile of ``wb_tiles`` takes bits
[128 tile_id[0] + 127 : 128 tile_id[0]]. Dimension k of the tile is in bits
[16k+15:16k] of that half. A partial word carries the tile's 8 FP32
accumulators, dimension k in bits [32k+31:32k]. An SRAM word holds q in bits
[16k+15:16k] and do in bits [128+16k+15:128+16k].

Drain words 0 to 3 hold dK of dimensions 2w and 2w+1, words 4 to 7 dV of
dimensions 2(w-4) and 2(w-4)+1, the even dimension in bits [31:0]. A tile
answers a request two cycles after ``drain_valid``, and every other tile
drives zero, so the top merges the eight ports with an OR.

8 Clocking and modes
====================

.. table:: Clocks

   =======  ========  =========  ================================================
   Clock    Port      Period     Relation
   =======  ========  =========  ================================================
   clk      clk       1.111 ns   compute, 900 MHz
   pclk     pclk      10 ns      APB, asynchronous to clk
   =======  ========  =========  ================================================

``pclk`` may have any phase to ``clk``, at up to one fifth of its frequency,
and may stop between APB transfers. Blocks keep running, and a set that the
compute side asks for is sent once ``pclk`` runs again.

Mode ``func`` times both clocks at their periods. Mode ``shift`` times both at
10 ns with ``scan_en`` held at 1 by case analysis. Every flop uses a
synchronous reset, since the kit's scan flops have no asynchronous one. Clock
gates are the kit's ``ICGx*`` cells behind a wrapper, with their test enable
on ``scan_en``. Scan chains hold 1,000 flops at most and one clock domain
each, and no chain ends on the first stage of a synchronizer. The top has 64
chains: 6 in each tile on ``scan_in[6t+5:6t]``, and 16 for the top's own
flops on ``scan_in[63:48]``.

Timing is budgeted at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 33 ps
of setup and 8 ps of hold uncertainty. Hold is also met at FF.

.. table:: Clock and path budgets

   ===========================================  ==============================
   Item                                         Budget
   ===========================================  ==============================
   insertion, ``clk`` port to any flop          595 ps at most
   tile clock pin to tile flop                  230 ps
   skew, all flops of both levels               100 ps at most
   top registers                                balanced to the tiles' flops
                                                (DR-8)
   stall register to tile clock-gate enable     one cycle, including the early
                                                clock of the gate
   broadcast, partials, write bus, commands     one cycle, registered at both
                                                ends
   ===========================================  ==============================

The tile's port budgets follow from the top's timing. Every tile port but
``stall`` is registered inside the tile, and at the top each tile input
comes from a top register over up to 360 um of wire, and each tile output
goes to one. A budget is the time spent outside the tile, counted from the
mean clock arrival at the tile's flops. At SS a flop's clock-to-output
takes about 80 ps and one buffer stage with 100 um of wire about 80 ps.
The table below gives the budgets in mode ``func`` and how they split the
cycle. What is left inside the tile is the period less the budget and the
33 ps of setup uncertainty. Hold budgets are 0 ps on every port, and mode
``shift`` keeps the same shares of its period.

.. table:: Tile port budgets at SS

   ==========================  ========  ==============  ===========  ============
   Ports                       Outside   Budget          Left inside  Used inside
   ==========================  ========  ==============  ===========  ============
   inputs but ``stall``        439 ps    611 ps (0.55)   467 ps       about 200 ps
   outputs                     397 ps    611 ps (0.55)   467 ps       about 240 ps
   ``stall``                   481 ps    555 ps (0.50)   523 ps       about 330 ps
   ==========================  ========  ==============  ===========  ============

Outside the tile, an input counts the top register's clock-to-output,
up to 360 um of buffered wire, 5% derate and 50 ps of skew between the top
registers and the tile's flops. An output counts the wire, the top
register's setup, the derate and the skew. ``stall`` fans out to all eight
tiles, and inside it drives the clock-gate enables directly, whose gates
are clocked about 100 ps ahead of the flops.

9 Floorplan
===========

9.1 Planned sizes
-----------------

The requirements plan each tile at 26,000 placed cells and the top at
18,000, about 226,000 for the block. The plan is corrected to the sizes
that synthesis gives for the structure of sections 3 and 4, as the table
below shows. The tile comes out 6% smaller than planned with sixteen
lanes. The top comes out 31% larger, because every FP32 add and multiply
of the cross-tile tree and of the softmax is given two cycles at 900 MHz
(design review, DR-3), which puts a pipeline register inside each of
them.

.. table:: Planned sizes

   =========  ==================  ===============  =========================
   Level      Requirements' plan  Corrected plan   Synthesis (run)
   =========  ==================  ===============  =========================
   tile       26,000 cells        24,500 cells     24,424 cells (R020)
   top        18,000 cells        23,700 cells     23,617 cells (R021)
   block      226,000 cells       219,700 cells    219,009 cells
   =========  ==================  ===============  =========================

The block's figure is eight tiles and the top. The specification's limits
give each level twice the requirements' plan (52,000 and 36,000 cells),
and sign-off allows 1.5 times that, so both corrected sizes stand well
within the size check.

9.2 Outlines
------------

The figures below are derived from the first synthesis and are recorded in
the run records. The tile outline follows from its cell area and SRAM at 58%
utilization and an aspect of 1:1.5 (portrait). The tile SRAM sits on the
tile's west side, mirrored so that its M4 pins face east into the logic.
Tile signal pins are on the south edge, with the clock pin at its centre and
the supply pins on M6.

The eight tiles stand in 4 columns and 2 rows with channels of 12 um at most.
A band along the south side holds the top logic and the 256x64 SRAM, which
sits flush with the south edge with its pins facing east. The query and
key/value ports take the west edge beside the band and tile row 0, the output
streams take the east edge, and APB, clocks, resets and scan sit on the south
edge. Tiles are routed on M1 to M6, the top on M1 to M7, and M8 and M9 carry
only power.

The outlines below are derived from the synthesis of the sixteen-lane
tile (run R020) and the top's routing runs. The tile's scan growth is the
area added when every flop is swapped for its scan twin. Both outlines are
checked against these figures by the floorplan check of the flow.

.. table:: Tile outline

   =================================  ====================
   Item                               Value
   =================================  ====================
   standard cells after synthesis     3,379.5 um2
   scan growth, 3,897 flops           284.1 um2
   256x256 SRAM                       2,793.0 um2
   core at 58% utilization            11,132.1 um2
   core, aspect 1:1.5                 86.400 x 131.760 um
   die, 2.16 um margin                90.720 x 136.080 um
   =================================  ====================

The core's width and height are rounded up to the placement grid, so the
synthesized area with scan fills 56.7% of it.

The top's die holds the tile cluster with its channels, side margins for
the stream ports, the south band and a margin on the north edge. Widths
are rounded to the placement grid of 0.432 um and heights to 2.16 um.
The band was first 60.48 um (run R004). Global routing then overflowed
over the 256x64 SRAM, which only M6 crosses while about 1,000 nets run
from the west ingress to the centre, so the band was raised to 75.60 um
for more horizontal tracks, and the stream pins stand beside the band
only. The top's own logic and its stream pins are unchanged by the move
to sixteen lanes (23,617 cells after synthesis against 22,896, run
R021), so the band keeps its height.

.. table:: Top outline

   =================================  ========================================
   Item                               Value
   =================================  ========================================
   width                              2 x 6.48 + 4 x 90.720 + 3 x 10.8
                                      = 408.240 um
   height                             75.60 + 2 x 136.080 + 10.8 + 4.32
                                      = 362.880 um
   channels between tiles             10.8 um
   south band                         75.60 um
   die area                           148,142 um2
   aspect                             1.12
   =================================  ========================================

Static IR drop is shared as 0.8% in the tile and 2.2% at the top, with 4 mW
per 256x256 and 1.5 mW per 256x64 SRAM. At one triple every 2 cycles a
tile draws 14.35 mW at the workload (run R024), and the top's own tree,
softmax and broadcast run twice as often, so the top's grid is sized for
the whole block's current, not for the tiles' alone (design review,
RA-3).

The top is fed from supply bumps on M9, pads of 16 um on a square grid of
43.2 um, four times the pitch of the M9 straps, so that every bump stands
over a strap of its own net. The grid covers the die about half a pitch
in from each edge, 9 columns by 8 rows with VDD and VSS in a
checkerboard. M8 and M9 straps of 1.6 um run at a pitch of 10.8 um for
each net, twice the density of the eight-lane block, since the drop lay
mostly in this mesh between the bumps (run R017) and the kit allows M8
and M9 no wider than 2 um. M7 straps of 0.544 um at 10.8 um join them to
the tiles' M6 supply pins. The top's drop is 1.26% on VDD and 1.04% on
VSS (run R027).
