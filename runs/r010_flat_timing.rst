.. ======================================================================
.. r010_flat_timing.rst  Flat timing of the routed top and tiles
.. ======================================================================

==============================
R010 Flat Timing
==============================

``scripts/flat_timing.tcl`` (commit 896ed77) read the routed top of R008
with its extracted parasitics and the routed tile of R005 with its own,
for all eight tiles, one corner a session. Setup and hold are from
register to register; the ports are the sign-off command's. Each run
took about 15 s.

.. table:: Flat timing of R008 with the tile of R005 (R010)

   =========================================  ============  ============
   Figure                                     SS            FF
   =========================================  ============  ============
   setup, worst                               -25.5 ps      +397.4 ps
   hold, worst                                +15.5 ps      +6.3 ps
   stall to tile clock-gate enables, setup    +157.1 ps     +528.5 ps
   stall to tile clock-gate enables, hold     +233.0 ps     +126.7 ps
   broadcast into the tiles, setup            +42.7 ps      +500.6 ps
   broadcast into the tiles, hold             +186.3 ps     +86.9 ps
   clock at the top's flops                   468 to 581    283 to 368
   clock at the tiles' flops                  436 to 508    268 to 333
   spread over all flops (limit 100 ps)       145.2 ps      100.3 ps
   =========================================  ============  ============

The stall and broadcast paths have positive slack at both corners; the
worst of each is into ``u_tile4``, at the far corner of tile row 1. The
latest flop is clocked 581 ps after the port, inside the 595 ps of the
specification. The spread misses at both corners: the top's own flops
span 113 ps at SS, and ``u_tile3`` and ``u_tile7`` are clocked 20 to
45 ps ahead of the other tiles.

.. table:: Clock arrival at each tile's flops, ps (R010)

   =======  ===============  ===============
   Tile     SS               FF
   =======  ===============  ===============
   u_tile0  476.5 to 502.9   288.6 to 312.1
   u_tile1  470.3 to 496.7   282.6 to 306.1
   u_tile2  478.9 to 505.3   292.1 to 315.6
   u_tile3  435.7 to 462.1   267.8 to 291.3
   u_tile4  481.3 to 507.6   297.6 to 321.0
   u_tile5  481.6 to 507.9   297.7 to 321.1
   u_tile6  481.3 to 507.7   309.1 to 332.6
   u_tile7  455.6 to 482.0   286.6 to 310.1
   =======  ===============  ===============

The worst setup path at SS runs inside the top, from the scheduler's
command register ``cmd_addr[3]`` through a chain of rebuffers. The script
fails on these misses, and on its bad case, a 300 ps clock, with 18
failed items.

After the ECO of R012 (its committed script, E6), the same script on the
ECO's top reads as below. Setup and hold now hold from register to
register at both corners, and the fast corner passes as a whole. The
slow corner still fails on the spread, which the ECO leaves alone.

.. table:: Flat timing after the ECO (R010, on R012)

   =========================================  ============  ============
   Figure                                     SS            FF
   =========================================  ============  ============
   setup, worst                               +17.4 ps      +413.3 ps
   hold, worst                                +15.4 ps      +6.3 ps
   stall to tile clock-gate enables, setup    +157.7 ps     +528.7 ps
   stall to tile clock-gate enables, hold     +232.8 ps     +126.6 ps
   broadcast into the tiles, setup            +38.6 ps      +491.5 ps
   broadcast into the tiles, hold             +187.8 ps     +87.9 ps
   latest flop                                580.0 ps      367.3 ps
   spread over all flops (limit 100 ps)       144.4 ps      99.6 ps
   verdict                                    FAIL          PASS
   =========================================  ============  ============
