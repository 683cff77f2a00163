.. ======================================================================
.. r004_top_placement.rst  First top placement with tile views
.. ======================================================================

==============================
R004 Top Placement
==============================

The top netlist of R002 was placed with the eight tiles as macros from the
views of the placed tile (R003). The die is 392.688 x 334.8 um, with tile
channels of 10.8 um and a south band of 60.48 um holding the top logic and
the 256x64 SRAM, flush with the south edge at x = 98.064 um and mirrored.

After detailed placement the top misses setup at SS by 292 ps (TNS
-9,032 ps). The worst path runs from ``u_compute.u_reduce.level_one[97]`` to
the stage register of a second-level tree adder, with about 640 ps on six
buffers of wire ahead of the adder. The placer spread the reduction tree
along the 390 um band, each first-level adder near its tile pair, so the
second level waits on wires across the band.

The fix is to keep the tree and softmax together at the centre of the
band and to land the tile partials in a register near each tile before the
tree; the run that follows records it.
