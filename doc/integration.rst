.. ======================================================================
.. integration.rst  Quagga-ABW as a hardened macro of the chip
.. ======================================================================

=============================
Quagga-ABW Integration
=============================

Quagga-ABW is the grouped-query attention backward engine of the training
accelerator, delivered as a hardened macro in ASAP7 for a 900 MHz clock.
It stands beside the matrix engine and the memory fabric, and the matrix
engine takes its score-gradient stream for the query-gradient pass. The
macro holds eight
tiles (``quagga_tile``, ``u_tile0`` to ``u_tile7``) in 4 columns and
2 rows, each with its own 256x256 SRAM, and a band along the south edge
with the top's logic, the 256x64 L/D SRAM and the APB registers.

A chip takes release 1.2. Release 1.1 adds the WINDOW register by an
ECO on the layout of release 1.0, the top after its ECO with the tile,
which run R032 built from a fresh checkout and signed off at both
levels (R032 Release 1.0 From a Clean Clone). Release 1.2 lowers the
power of both levels by ECOs on the layouts of 1.1, at the same clock,
function and outline. Nothing changes at the pins of either release, so
sections 1 to 7 give the figures of the layout of R032 unless a table
names a later run, and sections 10 and 11 give the figures that moved.
Release 1.0 itself is withdrawn, because a compute reset can clear its
status word while a STATUS read takes it (section 11). Each figure
names the run that made it. Slacks and delays are at SS (0.63 V, 100 C)
unless a table names another corner.

1 Outline
=========

The origin is the south-west corner of the die. The table below gives
the outline and the layers of the macro, read from the routed layout of
R032.

.. table:: Outline and layers (R032)

   ==========================  ================================================
   Item                        Value
   ==========================  ================================================
   die                         408.240 x 362.880 um, 148,142 um2
   tiles                       90.720 x 136.080 um, row 0 at y = 75.600 um,
                               row 1 at y = 222.480 um, columns at x = 6.480,
                               108.000, 209.520 and 311.040 um
   channels between tiles      10.8 um
   south band                  75.60 um, L/D SRAM at (101.952, 2.160) um
   signal routing              M2 to M7
   supply                      M8 and M9 straps, supply pins on M9
   signal pins                 M4 and M6 on the west and east edges, M5 on
                               the south edge, none on the north edge
   ==========================  ================================================

The tile positions and the band follow from the floorplan of the
Quagga-ABW Block Specification, section 9. Every layer from M1 to M9 is
in use across the whole outline, since M7 straps and signal wires run
over the tiles and the M8 and M9 straps cover the die. No chip wire can
cross the macro.

2 Pins
======

2.1 Placement
-------------

The ECO keeps the pins, their order and the outline of the routed top,
and sign-off checks that it did. The figures below are read from the
routed layout of R032, whose pins equal those of every layout since
R027. The query
and key/value streams take the west edge and the gradient and
score-gradient streams the east edge, all within the south band. APB,
clocks, resets and scan take the south edge east of the L/D SRAM, with
``clk`` at the centre of that edge.

Every bus lies together and in bit order. Bit 0 is at the southern end
on the west and east edges and at the western end on the south edge. A
bus group holds at most 256 bits on one layer,
so ``ql_data`` is split in two. A span is the range of pin centres
along the edge, in um from the origin, and the pitch is the distance
between neighbouring bits.

2.2 Query load, west edge
-------------------------

The table below gives the pins of the query load stream.

.. table:: Query load pins (R032)

   ====================  ===  =====  =====  ===================  =========
   Port                  Dir  Width  Layer  Span along y (um)    Pitch (um)
   ====================  ===  =====  =====  ===================  =========
   ``ql_data[255:0]``    in   256    M4     15.756 to 40.236     0.096
   ``ql_data[511:256]``  in   256    M6     21.776 to 54.416     0.128
   ``ql_addr``           in   11     M6     54.544 to 55.824     0.128
   ``ql_valid``          in   1      M6     20.752
   ``ql_ready``          out  1      M6     20.880
   ``ql_last``           in   1      M6     21.008
   ====================  ===  =====  =====  ===================  =========

2.3 Key and value, west edge
----------------------------

The table below gives the pins of the key/value stream.

.. table:: Key/value pins (R032)

   ====================  ===  =====  =====  ===================  =========
   Port                  Dir  Width  Layer  Span along y (um)    Pitch (um)
   ====================  ===  =====  =====  ===================  =========
   ``kv_data``           in   256    M4     40.332 to 64.812     0.096
   ``kv_valid``          in   1      M6     21.136
   ``kv_ready``          out  1      M6     21.264
   ``kv_last``           in   1      M6     21.392
   ``kv_block_end``      in   1      M6     21.520
   ``kv_first``          in   1      M6     21.648
   ====================  ===  =====  =====  ===================  =========

2.4 Gradient and score gradient, east edge
------------------------------------------

The table below gives the pins of the two output streams.

.. table:: Gradient and score-gradient pins (R032)

   ====================  ===  =====  =====  ===================  =========
   Port                  Dir  Width  Layer  Span along y (um)    Pitch (um)
   ====================  ===  =====  =====  ===================  =========
   ``gr_data``           out  256    M4     35.052 to 59.532     0.096
   ``gr_valid``          out  1      M6     48.912
   ``gr_ready``          in   1      M6     49.040
   ``gr_last``           out  1      M6     49.296
   ``sg_data``           out  64     M6     53.264 to 61.328     0.128
   ``sg_valid``          out  1      M6     48.144
   ``sg_credit``         in   1      M6     47.760
   ====================  ===  =====  =====  ===================  =========

2.5 APB, clocks, resets and scan, south edge
--------------------------------------------

The table below gives the pins of the south edge, all on M5, from west
to east.

.. table:: South-edge pins (R032)

   ====================  ===  =====  =====  ===================  =========
   Port                  Dir  Width  Layer  Span along x (um)    Pitch (um)
   ====================  ===  =====  =====  ===================  =========
   ``rst_n``             in   1      M5     124.524
   ``presetn``           in   1      M5     135.084
   ``penable``           in   1      M5     135.180
   ``psel``              in   1      M5     135.468
   ``pready``            out  1      M5     137.580
   ``pwrite``            in   1      M5     137.676
   ``pslverr``           out  1      M5     137.772
   ``paddr``             in   12     M5     137.868 to 138.924   0.096
   ``pclk``              in   1      M5     143.244
   ``pwdata``            in   32     M5     143.340 to 146.316   0.096
   ``prdata``            out  32     M5     147.084 to 150.060   0.096
   ``scan_in``           in   64     M5     166.188 to 172.236   0.096
   ``scan_out``          out  64     M5     172.332 to 178.380   0.096
   ``scan_en``           in   1      M5     179.436
   ``clk``               in   1      M5     204.108
   ====================  ===  =====  =====  ===================  =========

3 Supply
========

3.1 Bumps and straps
--------------------

The macro is fed from supply bumps on M9 that the chip places over it.
The table below gives the bump array that sign-off assumed in R032.

.. table:: Supply bumps (R032)

   ==========================  ================================================
   Item                        Value
   ==========================  ================================================
   array                       9 columns by 8 rows, 72 bumps, 36 VDD and
                               36 VSS in a checkerboard
   pad                         16 um square
   pitch                       43.2 um in both directions, four M9 strap
                               pitches
   first column and row        centres at x = 31.32 um and y = 30.24 um
   bump 0                      VDD, at the south-west corner of the array
   ==========================  ================================================

Each bump is moved sideways onto the nearest M9 strap of its own net,
by less than half the pitch of that net's straps. The drop of
section 3.2 holds for this array, so a chip bump map on another grid
needs the analysis to be run again.

The table below gives the straps of both levels. The tile's M6 straps
are its supply pins, which the top's M7 straps reach.

.. table:: Supply straps (R032)

   =====  =====  ==========  ==========  ===========  ==========================
   Level  Layer  Direction   Width (um)  Pitch (um)   Extent
   =====  =====  ==========  ==========  ===========  ==========================
   top    M9     vertical    1.600       10.8 a net   VDD 37 straps from
                                                      x = 6.56 um, VSS 38 from
                                                      x = 3.36 um, supply pins
   top    M8     horizontal  1.600       10.8 a net   whole die
   top    M7     vertical    0.544       10.8 a net   whole die, over the tiles
   top    M6     horizontal  0.288       5.4 a net    band and channels
   top    M5     vertical    0.120       5.4 a net    band and channels
   tile   M6     horizontal  0.288       5.4 a net    whole tile, supply pins
   tile   M5     vertical    0.120       5.4 a net    whole tile
   =====  =====  ==========  ==========  ===========  ==========================

3.2 Static IR drop
------------------

The specification allows a static drop of 3% of the supply, shared as
0.8% in the tile and 2.2% at the top (Quagga-ABW Block Specification,
section 9). The top's analysis runs from the bumps to the tiles' supply
pins, where each tile is one load, and the tile's from its pins to its
cells. The table below gives each level's share against its measured
drop.

.. table:: Static IR drop

   =====  =====  ================================  ================================  ==========
   Level  Limit  VDD                               VSS                               Run
   =====  =====  ================================  ================================  ==========
   tile   0.8%   0.37% (2.61 mV)                   0.36% (2.55 mV)                   R032
   top    2.2%   1.26% (8.8 mV, at ``u_tile7``)    1.04% (7.26 mV, at ``u_tile0``)   R032
   =====  =====  ================================  ================================  ==========

The sum of both levels, 1.63% on VDD and 1.40% on VSS, bounds the drop
at any cell of a tile, against the 3% of the specification. The block
draws 132.6 mW at TT on the workload, of which each tile draws
14.35 mW (R032).

4 Clock
=======

The block has two clocks, both entering on the south edge. ``clk`` runs
the compute side at 1.111 ns (900 MHz), and ``pclk`` the APB registers at
10 ns, asynchronous to ``clk`` (Quagga-ABW Block Specification,
section 8). Configuration and status cross between them by a handshake
behind two-flop synchronizers, so the chip needs no relation between
the two beyond the limit of the specification, section 8: ``pclk`` runs
at any phase to ``clk``, at up to one fifth of its frequency, and may
stop between APB transfers.

The table below gives the delay from the ``clk`` port to the flops of
both levels, and the spread of the port registers around their mean,
for the top of release 1.2 (run R046). Insertion is read from the flat
timing of both levels, which times every flop of the tiles and of the
top, clock gates and SRAMs left out, and the port-register figures from
sign-off.

.. table:: Clock figures of clk

   =======================================  ===================  ===================  ==========
   Figure                                   SS                   FF                   Run
   =======================================  ===================  ===================  ==========
   insertion, port to every flop            473.7 to 563.2 ps    293.2 to 361.4 ps    R046
   spread over all flops (at most 100 ps)   89.5 ps              68.2 ps              R046
   mean arrival at the port registers       498.2 ps             303.1 ps             R046
   port-register skew (at most 55.55 ps)    41.8 ps              not read             R046
   =======================================  ===================  ===================  ==========

The port-register skew is the largest distance of a port register's
clock from the mean arrival of the port registers on ``clk``. The
``pclk`` registers arrive at a mean of 155.2 ps at SS. The clock slew
at the flops is at most 48.4 ps at TT, against a limit of 60 ps (R046).

The chip's clock tree balances the matrix engine and the memory fabric
to the mean arrival at the port registers in the table above, from
which every budget of section 5 counts.

5 Port budgets
==============

Every stream and APB port has a flop at the boundary, and no output is
driven combinationally from an input (Quagga-ABW Interface, section 1).
A budget is the time outside the block, counted from the mean arrival
of the port's clock at the block's port registers (section 4). An input
may arrive up to its budget after that edge. An output is valid at the
port its budget before the next edge, which leaves the budget to the
neighbour. Sign-off times every input as driven by a
``BUFx2_ASAP7_75t_R`` and every output into 5 fF. A neighbour with a
weaker driver or a larger load must take the difference from its
budget.

The table below gives the budgets in mode ``func``. Hold is budgeted at
0 ps on every port, in both directions.

.. table:: Port budgets, mode func

   ==============  ====================================  =====  ========  =====
   Interface       Ports                                 Clock  Budget    Share
   ==============  ====================================  =====  ========  =====
   query load      ``ql_*``                              clk    0.555 ns  50%
   key/value       ``kv_*``                              clk    0.445 ns  40%
   gradient        ``gr_*``                              clk    0.500 ns  45%
   score gradient  ``sg_*``                              clk    0.445 ns  40%
   compute reset   ``rst_n``                             clk    0.556 ns  50%
   scan on clk     ``scan_en``, ``scan_in[62:0]``,       clk    0.222 ns  20%
                   ``scan_out[62:0]``
   APB             ``psel``, ``penable``, ``pwrite``,    pclk   5.0 ns    50%
                   ``paddr``, ``pwdata``, ``prdata``,
                   ``pready``, ``pslverr``
   APB reset       ``presetn``                           pclk   5.0 ns    50%
   scan on pclk    ``scan_in[63]``, ``scan_out[63]``     pclk   2.0 ns    20%
   ==============  ====================================  =====  ========  =====

In mode ``shift`` both clocks run at 10 ns, every port keeps its share
of that period, and no port has less than 20% (2.0 ns).

The stream and APB budgets are the specification's, and the reset and
scan budgets the project's own. The scan ports keep only a fifth of the
period outside because they reach the tiles over up to 360 um inside
the block.

6 Resets
========

Both resets are synchronous and active low at the ports. The table below
gives their paths inside the block (Quagga-ABW Block Specification,
section 5).

.. table:: Resets

   ===========  =====  ================================================  =============
   Reset        Clock  Path                                              Depth
   ===========  =====  ================================================  =============
   ``rst_n``    clk    edge register, top distribution register, and in  2 at the top,
                       each tile one more register                       3 in a tile
   ``presetn``  pclk   edge register, then the APB registers             1
   ===========  =====  ================================================  =============

At power-up both resets must be asserted together for at least four
cycles of their own clocks. A reset asserted alone must also last at
least four cycles of its own clock. They may be released in either
order. While the logic behind a port is in reset, ``ql_ready``,
``kv_ready`` and ``pready`` are low, and so are ``gr_valid`` and
``sg_valid``.

A compute reset alone (``rst_n``) clears every compute register but
the configuration receiver's handshake state: the pipeline, the bank
states, both egress units, the score-gradient credit counter and the
query block state, which returns to EMPTY. The SRAM
contents stay, but the block must be loaded again. The compute side then
asks the APB side for the whole register set, and the first row of the
next block waits until it has been taken. The credit counter restarts
at zero, so the score-gradient receiver must return its full depth after
every compute reset. Every credit from the edge that first samples
``rst_n`` high onwards is counted.

An APB reset alone (``presetn``) returns the registers but STATUS to
their reset values, and the APB side then sends that set to the compute
side. A block already running keeps the set that it took at its first
row or its last ``kv_first`` row. The first row of the next block, and a row
with ``kv_first`` inside a running block, wait until the APB side has
left reset and the reset set has been taken.

7 Scan
======

The block has 64 scan chains, six in each tile and 16 for the top's own
flops. Each chain runs on one clock and holds at most 1,000 flops, and
no chain ends on the first stage of a synchronizer. The table below
gives the chains by port, with the flop counts of the routed netlists
of R032.

.. table:: Scan chains (R032)

   ===========================  =====  ======  ==================================
   Scan ports                   Clock  Chains  Flops a chain
   ===========================  =====  ======  ==================================
   ``[6t+5:6t]`` of tile t      clk    48      649 or 650, 3,897 in each tile
   ``[62:48]``                  clk    15      283 or 284, the top's flops on clk
   ``[63]``                     pclk   1       187, the top's flops on pclk
   ===========================  =====  ======  ==================================

``scan_en`` selects shift for every chain and also opens every clock
gate through its test enable. Shift is timed with ``scan_en`` at 1 and
both clocks at 10 ns (100 MHz). Chains 0 to 62 shift on ``clk`` and
chain 63 on ``pclk``. A shift through all 64 chains of the routed
netlists passes in simulation, and each of its bad cases fails (R032).

8 Hand-off views
================

8.1 Views and corners
---------------------

``make handoff-power`` writes the views of the block of release 1.2 to
``build/power/quagga_abw/handoff``, and ``make handoff-tile-lp`` those of
its tile to ``build/tile_lp/views``. Those of release 1.1 stand in
``build/window/quagga_abw/handoff`` and ``build/quagga_tile/views``. The
chip needs only the block's own. The tile's are given for a flat
analysis, such as the flat timing of section 4. The table below lists
them.

.. table:: Hand-off views

   =======  =================================  =================================
   View     Block (``quagga_abw``)             Tile (``quagga_tile``)
   =======  =================================  =================================
   GDS      with the eight tiles merged        tile alone
   LEF      abstract                           abstract
   Liberty  SS, TT and FF                      SS, TT and FF
   netlist  final, after the ECOs              final
   SPEF     SS, TT and FF                      SS, TT and FF
   SDC      modes ``func`` and ``shift``       modes ``func`` and ``shift``
   DEF      final                              final
   =======  =================================  =================================

The Liberty views are written one corner a session from the routed
database and its SPEF, with each level's own clock tree propagated, so
the clock pin carries the insertion delay and every port its arc to or
from the port registers. They leave out the input driver that the
constraints assume, and the tiles' views are loaded for the tiles. The
LEF abstracts block every routing layer over the whole outline (M1 to
M6 for the tile, M1 to M9 for the block) and give the supply pins as
pins, on M6 in the tile and on M9 in the block. ``make`` reads every LEF
back in the router and every Liberty view in the timer and stops on a
view whose outline, pins, layers or clock pins differ from the DEF.

The SDC of each mode is the project's constraints run in the timer on
the routed level and written as plain values. Its port budgets count
from the mean clock arrival at the port registers (section 5), so each
``set_input_delay`` and ``set_output_delay`` names one register's clock
pin as its reference. That file therefore serves the netlist and its
SPEF. With the LEF and Liberty alone the chip takes the budgets of
section 5 against the clock port, less the insertion of section 4.

The kit has one set of extraction rules, and sign-off read the same
wire capacitance at every corner (209.40 pF at the top and 32.69 pF in
a tile, R032). The accuracy of the block's Liberty views against its
netlist is given in section 8.2.

8.2 Timing model accuracy
-------------------------

``make views-compare-power`` times the block's Liberty view of SS and of
FF and its routed netlist with the SPEF of the same corner, under the
same constraints of mode ``func``, and compares every port that the
netlist times, all but ``clk``, ``pclk`` and the unread ``paddr[1:0]``.
The table below gives the view's figure less the netlist's for release
1.2. For an input it is the latest arrival that setup allows and the
earliest that hold allows, for an output the delay from the clock port.

.. table:: Liberty views against the routed netlist of release 1.2 (R047)

   ======================  =====  =======  ======================  =======  ======================
   Figure                  Ports  SS mean  SS largest, port        FF mean  FF largest, port
   ======================  =====  =======  ======================  =======  ======================
   input, setup arrival    899    -0.4 ps  -4.1, ``ql_data[217]``  -0.3 ps  -3.8, ``scan_in[50]``
   input, hold arrival     899    -0.3 ps  -3.9, ``ql_data[383]``  -0.2 ps  -3.8, ``ql_data[383]``
   output, latest delay    423    +1.1 ps  +1.7, ``gr_data[255]``  +1.3 ps  +1.6, ``sg_data[19]``
   output, earliest delay  423    +0.2 ps  +0.6, ``gr_data[183]``  +0.7 ps  +0.9, ``sg_data[42]``
   ======================  =====  =======  ======================  =======  ======================

The views are pessimistic for setup at every port by up to 4.1 ps. For
hold they allow an input up to 3.9 ps earlier than the netlist does,
and read an output up to 0.9 ps later, so a chip timed on the views
must keep 4 ps of hold margin at the block's inputs and 1 ps at its
outputs.

9 Estimates
===========

The L/D SRAM (``fakeram_256x64``) and the tiles' SRAMs
(``fakeram7_256x256``) have typical timing views only. Every timing
session, at SS and at FF alike, reads that one view and derates its
delays by 10% either way, where every other cell is derated by 5%. The
slacks of paths from and to an SRAM at SS and at FF are therefore
estimates, in sign-off and in the flat timing of R032 alike. Because every port is registered at the
boundary, no port path passes through an SRAM, and neither the port
budgets of section 5 nor the arcs of the block's Liberty views rest on
these views.

The SRAMs' power is fixed at 4 mW for each 256x256 and 1.5 mW for the
256x64, and the top counts each tile at the 14.35 mW of its own sign-off
(R024, equal in R032), since the tile's timing views carry no power.
The block's power in section 3.2 and the top's IR drop rest on these
figures. Release 1.2 counts each tile at the 13.088 mW of the 1.2
tile's own sign-off, read from that run's report (R039, again in R040).

10 Release 1.1
==============

Release 1.1 is release 1.0 with the sliding-window mask of the
specification, section 2.7, made as a functional ECO on the routed top
(run R035). The software sees one new read-write register, WINDOW at
offset 0x018, with the window length in bits [15:0] and a reset value of
0, which leaves the mask as in release 1.0 (Quagga-ABW Interface,
section 3). Software of release 1.0 runs unchanged, since it never
writes WINDOW and CONTROL's reserved bits still ignore writes.

The hand-off views of release 1.1 are made as section 8 describes. The
LEF's 1,328 pins, their shapes, layers and order, and
the outline equal those of release 1.0, so the chip's floorplan, pins,
bumps and port budgets of sections 1 to 5 hold unchanged. The tile and
its views are those of release 1.0.

The table gives the figures of the top that the ECO moved, against
release 1.0.

.. table:: Release 1.1 against release 1.0

   =======================================  ==============  ==============
   Figure                                   1.0 (R032)      1.1 (R035)
   =======================================  ==============  ==============
   registers of the top                     4,436           4,484
   setup at SS (sign-off)                   +10.8 ps        +10.8 ps
   hold at FF (sign-off)                    +5.4 ps         +0.5 ps
   hold at SS (flat timing)                 +3.7 ps         +5.4 ps
   insertion at SS, port to every flop      474.4-562.8 ps  474.5-563.1 ps
   spread over all flops, SS and FF         88.5, 69.1 ps   88.5, 69.1 ps
   power (workload, TT)                     132.6 mW        132.5 mW
   IR drop, VDD and VSS                     1.26%, 1.04%    1.26%, 1.04%
   top scan chains, clk flops               283 or 284      285 or 286
   top scan chain, pclk flops               187             203
   =======================================  ==============  ==============

The chains keep their ports and their clocks, and each still repeats
its ``scan_in`` on ``scan_out`` after as many shift cycles as it holds
flops, so a test program must take the new lengths. The timing model of
release 1.1 was compared with the routed netlist at SS and at FF
(section 8.2), which release 1.0 did at SS only. In R035 it differs by
at most 4.2 ps at the ports at SS and 3.9 ps at FF, and reads the
inputs' hold up to 3.9 ps optimistic at SS and 3.7 ps at FF.

11 Release 1.2
==============

Release 1.2 draws less power on the workload at the same clock,
function, pins, outline and limits as release 1.1 (runs R039 and R046).
The software sees no change: the registers, their offsets and their
reset values are those of release 1.1. Nothing changes at the pins of
either level: the block's LEF has the 1,328 pins with 1,401 shapes of
release 1.0 and the tile's the 447 pins with 495 shapes, on the same
layers and in the same order, so sections 1 to 5 hold unchanged.

The tile of 1.2 gates its SRAM's clock, enabled in the cycles that read
or write and by ``scan_en`` in test, and swaps cells to RVT where the
slack allows. The block of 1.2 is a power ECO on the routed top of 1.1
with the 1.2 tile: it takes out the hold buffers that the new timing no
longer needs, and downsizes or swaps to RVT the buffers and logic with
slack. Clock tree, registers, clock gates, macros and the cells on the
ports are left as they are. The hand-off views of 1.2 are those of
section 8.

.. table:: Release 1.2 against release 1.1

   =======================================  ==============  ==============
   Figure                                   1.1 (R035)      1.2 (R046)
   =======================================  ==============  ==============
   power (workload, TT)                     132.5 mW        120.8 mW
   each tile, at its own sign-off           14.35 mW        13.09 mW
   the top's own share                      16.23 mW        14.58 mW
   setup at SS (sign-off)                   +10.8 ps        +25.5 ps
   hold at FF (sign-off)                    +0.5 ps         +7.4 ps
   setup at SS (flat timing)                +20.2 ps        +0.7 ps
   hold at SS and FF (flat timing)          +5.4, +6.1 ps   +13.0, +12.1 ps
   insertion at SS, port to every flop      474.5-563.1 ps  473.7-563.2 ps
   spread over all flops, SS and FF         88.5, 69.1 ps   89.5, 68.2 ps
   IR drop, VDD and VSS                     1.26%, 1.04%    1.15%, 0.95%
   top scan chains, clk flops               285 or 286      285 or 286
   top scan chain, pclk flops               203             203
   =======================================  ==============  ==============

The tile's clock arrives at its registers within 0.2 ps of release 1.0
at SS and at FF (``make insertion-tile-lp``), so the top's tree stays
balanced. Of the tile's Liberty arcs, those that cost the top are the
clock-to-output of ``scan_out[0]`` to ``scan_out[5]`` (up to +14.9 ps at
SS) and the setup of ``scan_en`` (+11.4 ps), both timed only in mode
``shift`` at 10 ns, the hold of ``stall`` (+11.5 ps at FF, with more
than 80 ps to spare at the top), and the tile's minimum period
(+24.2 ps, to 954 ps), by ``make arcs-tile-lp`` (R039).

Flat timing reads the block's worst setup at SS at +0.7 ps, on a path
inside the accumulator of ``u_tile2``, ``u_tile5`` and ``u_tile6`` alike
that the 1.2 tile's own sign-off reads at +16.65 ps: in the flat session
that path's launch clock comes 33.6 ps after its capture clock, once the
common part is taken off. It passes, but a chip that times the block
flat keeps less than a picosecond on it at SS. The stall and broadcast
paths keep +34.1 ps and +32.8 ps of setup at SS
(``doc/flat_timing_report.rst``, R046).

The top of 1.2 carries the mended configuration receiver (Quagga-ABW
Block Specification, section 6), which the window ECO of 1.1 inserts.
Nothing changes at its pins. The top of release 1.0 has the receiver
before its mend, in which a compute reset clears the acknowledge and the
status word, so a STATUS read that the reset falls into can return a
cleared or torn word. Release 1.0 is therefore withdrawn, and its
routed top serves only as the base of the ECOs of 1.1 and 1.2.
