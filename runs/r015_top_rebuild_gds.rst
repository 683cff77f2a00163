.. ======================================================================
.. r015_top_rebuild_gds.rst  Top rebuilt from its sources to a GDS
.. ======================================================================

=================================
R015 Top Rebuild to a GDS
=================================

``make gds-top`` rebuilt the top in the project's own build folder from
commit 33f6666, on the views of the tile after its clock tree, with eight
threads. It is the first rebuild of the top by ``make`` alone that
reaches a GDS.

R011 had stopped in detailed routing with 273 violations after 48
minutes, and every one of them lay within 20 um of the west edge:

.. code-block:: text

   violations by place (R011, last iteration), x in bins of 10 um, y of 50 um
   (10, 50) 147    (10, 0) 122
   by layer  M2 133  M4 84  M6 29  M3 7  V3 6  M5 5  V5 4  V4 1

That strip takes the 787 pins of the query and key/value streams on M4
and M6, and the ingress region of 2,087 cells at a density of 0.50 was
only 13 um wide, with the hold buffers of the stream inputs beside it.
The region's density was lowered to 0.35 (18 um wide). The region had
been sized in the macro stage, whose hash did not include the targets
file, so the stage hashes were mended in the same commit. The clock
buffers at the tile and SRAM clock pins also name their nets apart from
themselves now, so that sign-off reads their wires.

.. table:: Top stages before and after the wider ingress region

   ==============  =================  =================  ===========================
   Stage           R011               R015               Note
   ==============  =================  =================  ===========================
   global route    -80.3 ps, 3,648    +24.0 ps, 2,180    WNS at SS, congested edges
   tightest area   125%               113%               of what routing can fill
   detailed route  273 left, cut      0 in 9 min
   routed repair   not reached        45 min             flow's extraction
   final           not reached        +6.3 ps, hold met  34 slew pins by the flow
   ==============  =================  =================  ===========================

The floorplan check passes on the final DEF, with all 1,326 signal pins
on their edges, no signal above M7 and the 64 scan chains in place. The
figures are the flow's, timed on the tile views after its tree. The
design area is 96,491 um2 of cells, 72% of the core rows.

On the routed tile's views, which sign-off reads, the ECO's first timing
of this layout gives -27.8 ps of setup at SS (TNS -69.8 ps) and +5.1 ps
of hold at FF, with 33 slew pins. The ECO of R018 starts there.
