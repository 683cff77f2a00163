.. ======================================================================
.. r005_tile_layout.rst  Tile from placement to GDS
.. ======================================================================

==============================
R005 Tile Layout to GDS
==============================

The tile netlist of R001 (byte-identical on this run) was carried from the
floorplan to the GDS with the scripts of commit 4b68685: chains stitched
by location after global placement, the clock tree with a bounded skew and
the SRAM clock on the register tree, routing on M1 to M6, filler cells
and the GDS. Slacks are from the flow's own timer at SS unless marked FF,
with hold repaired to a margin of 10 ps.

.. table:: Tile stages (R005)

   ============  =========  ========  ========  ========  ========  =====
   Stage         Instances  Setup SS  Hold SS   Hold FF   Overflow  SLVT
   ============  =========  ========  ========  ========  ========  =====
   placement     23,152     +45.3 ps  n/a       n/a       n/a       10.4%
   clock tree    24,081     +12.1 ps  +25.9 ps  +10.1 ps  n/a       6.0%
   global route  24,179     +23.5 ps  +28.0 ps  +10.4 ps  1 edge    6.0%
   final         53,311     +26.8 ps  +26.6 ps  +9.4 ps   n/a       4.5%
   ============  =========  ========  ========  ========  ========  =====

.. figure:: ../doc/images/quagga_tile_layout.png
   :width: 360

   The routed tile (R005): the SRAM in the north-west corner with its pins
   facing east, and the signal pins on the south edge.

The tree has 7 levels of BUFx12 to BUFx24 and 121 buffers, with an
insertion of 196 to 213 ps and 16.7 ps of skew from the tree builder. The
SRAM clock pin hangs on the register tree by its own BUFx12. Repair after
the tree added 377 buffers and 329 hold buffers. The global route left
one gcell edge over by one track, beside the SRAM's pin edge, which the
detailed route resolved with no violations. The worst hold into the SRAM
at FF is ``u_sram.u_ram/wd_in[30]``, 32.5 ps above the macro's 50 ps
hold.

Three clock-tree runs failed before this one, each on the scan chains
after placement repair. Repair had merged a chain's output inverter with a
functional inverter, and had put inverter pairs into some scan paths, so
the reorder lost the chain ends. Each ``scan_out`` now gets its own end
cell, and the chain walk passes inverter pairs. The final floorplan check
then found the scan-enable tree rebuffered to 64 loads a net. The tree is
now kept from repair once it is built, and the check passes on the final
DEF with all 25 items.

The six chains hold 563 flops each but one of 564, one clock each, and
none ends on a synchronizer. The scan shift simulation of the routed
netlist (``scripts/scan_shift.sh``) sees every chain return its input
after exactly its length, and fails on the netlist with one chain cut.

Not run here: metal fill, for which the platform has no rules (only
filler cells are placed), and antenna repair, for which the kit's LEF has
no antenna data. No ECO was needed.
