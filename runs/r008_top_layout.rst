.. ======================================================================
.. r008_top_layout.rst  Top from placement to GDS
.. ======================================================================

==============================
R008 Top Layout to GDS
==============================

The top was carried from the floorplan to the GDS in a series of runs on
the tile's views, first of the placed tile and then of the tile after its
clock tree (which carry its insertion delay of 207 to 252 ps at SS). The
scripts are those of commit 60874ba. Slacks are the flow's own at SS with
ideal clocks before the tree.

Placement
=========

.. table:: Top placement runs (R008)

   ====  ===========  ===============================================  ========  ========
   Run   Tile views   Change                                           WNS (ps)  TNS (ps)
   ====  ===========  ===============================================  ========  ========
   P1    placed       landing register and centre region (R004 fix)    -178.4    -582.8
   P2    placed       scan-enable branch for the tiles, setup repair   +64.4     0
   P4    placed       pclk scan chain timed on pclk                    +58.5     0
   P5    placed       final floorplan (band 75.6 um, see below)        -358.2    -9,935
   C5    clock tree   final floorplan                                  +41.7     0
   ====  ===========  ===============================================  ========  ========

The landing register and the centre region closed the reduction tree of
R004. P1 then failed on ``scan_en``, whose eight tile pins hung three
levels down the top's own enable tree behind six slew buffers of about
100 ps each. The tile pins now get a branch of their own from a BUFx16f
at the port, and scan_en reaches ``u_tile5`` 159 ps earlier. On the final
floorplan with the placed views, the write bus to tile row 1 misses by
358 ps, because those views carry no clock insertion while the tile's
flops are clocked about 230 ps after its pin. With the views of the tile
after its tree, which the top's clock tree is balanced to, the same
floorplan places at +41.7 ps.

Routing
=======

The first global route (C1) overflowed by 23,340 and stopped (GRT-0116).
The hot spots were the SRAM column, which only M6 crosses while about
1,000 nets run from the west ingress to the centre, the band's top edge
at the central channel, the channel between the tile rows, and the west
margin. The router named the central channel:

.. code-block:: text

   [WARNING GRT-1285] 1257 nets must cross the edge of the area from
   (189.8, 61.0) to (201.8, 157.9) um, but ... the router counts 960
   tracks across it

The fixes, in the runs that followed: the stream pins stand beside the
band only, on M4 and M6; the band grew from 60.48 to 75.60 um; the
channels between tiles hold no rows, so their wires run on M7 over tile
row 0; the flow's own repair at global route, which had added 25,142
buffers, is skipped and only timing is repaired there; the 1,735 nets of
tile row 1 are routed on M4 to M7; and the gradient egress moved into the
centre region. The clock tree feeds each tile's clock pin, the L/D SRAM
and 28 late clock gates from tree nets chosen by arrival.

.. table:: Final top run, R6 (R008)

   ==========================  ===========================  ==============================
   Figure                      Flow's final report          Sign-off, slack and electrical
   ==========================  ===========================  ==============================
   setup, SS                   +7.8 ps                      -52.4 ps, 6 endpoints
   hold, SS / FF               +15.5 / +6.3 ps              +3.7 ps
   slew                        n/a                          31 pins over 0.32 ns
   latest flop, both levels    581 ps (bound 595)           n/a
   flop spread, both levels    115 ps (bound 100)           n/a
   router violations           0                            n/a
   ==========================  ===========================  ==============================

Sign-off's worst path runs from ``u_write_bus.wb_data[242]`` to
``u_tile4/wb_data[242]``, 18 buffers over about 350 um from the centre of
the band to the far corner of tile row 1. Sign-off's extraction and the
flow's disagree by about 60 ps on these long nets over tile row 0. The
routed repair took about 50 minutes. The flow's own IR analysis read
3.7%, against the top's share of 2.2%, with the supply fed along whole
M9 straps; the sign-off figure with bumps is in the record of the
whole run.

Not closed here: the setup miss and the slew of the long nets to tile row
1, the flop spread of 115 ps, and the IR drop.
