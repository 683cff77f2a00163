.. ======================================================================
.. r003_tile_placement.rst  First tile placement at 900 MHz
.. ======================================================================

==============================
R003 Tile Placement
==============================

The tile netlist of R001 was placed with scan flops swapped in and the
clock gates as synthesized. The outline follows from the synthesized area
as below, with the SRAM mirrored to the north-west corner and its pins
facing east, and all 445 signal pins on M5 along the south edge.

.. table:: Tile outline derivation (R003)

   =========================  ============
   Item                       Value
   =========================  ============
   standard cells             2,834.1 um2
   scan growth, 3,379 flops   246.3 um2
   SRAM                       2,793.0 um2
   core at 58%                10,126.6 um2
   core                       82.512 x 125.280 um
   die                        86.832 x 129.600 um
   =========================  ============

The first floorplan repaired timing before placement without the barred
cells and turned 2,918 flops RVT. Removing the synthesis buffers at that
step (REMOVE_ABC_BUFFERS) removed the repair, and every flop stayed an LVT
scan flop.

.. table:: Tile placement figures (R003)

   ======================  ==================  ==================
   Figure                  Global placement    Detailed placement
   ======================  ==================  ==================
   setup WNS               -7.1 ps             0.0 ps
   setup TNS               -10.0 ps            0.0 ps
   worst slack             -7.1 ps             +2.8 ps
   utilization             n/a                 58.3%
   SLVT share              n/a                 6.2%
   ======================  ==================  ==================

The worst path after detailed placement runs from the accumulate adder's
registered operand (``u_accum.adder_a``) to the stage register of adder 5,
31 cells with an AND2x4 driving 30 loads. The stall input keeps 177 ps
(to the SRAM chip enable) and ``scan_en`` 125 ps. A global route run only
to read congestion showed no overflow and 22.9% usage.

Not run: clock tree, routing, hold at FF, and chain stitching (each scan
flop's scan input still reads its own output).
