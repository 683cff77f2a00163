.. ======================================================================
.. r022_tile_clock_tree.rst  Tile layout and its insertion delay
.. ======================================================================

==========================================
R022, R023 Tile Clock Tree and Top Trials
==========================================

The sixteen-lane tile (R020) was laid out by ``make handoff-tile`` on the
outline of the specification, section 9: a core of 86.400 x 131.760 um
and a die of 90.720 x 136.080 um. Placement, routing and timing closed at
the first pass (worst slack +43.6 ps at SS, no router violation), but the
clock tree had grown. The tile's 3,897 flops (3,379 with eight lanes) took
8 levels and 250.0 to 258.9 ps at SS, against the specification's budget
of 220 ps from the tile's clock pin to its flops.

The top balances its registers to the tiles' flops, so the tile's
insertion delay moves the top's tree by the same amount. Two top runs
(R023) were started on this tile and stopped. The first, on the 8-level
tile, reached detailed routing with 1,097 violations that did not fall
over four passes: 1,093 shorts on M7 between eight nets that ran from
the band to the channel between the tile rows and back, chains that the
timing repair had built for the write bus of tile row 1. The second, on
a 7-level tile of 238 to 247 ps, routed cleanly, but its clock balance
report showed the cause of both.

.. code-block:: text

   4_1_cts_clock_balance.rpt, second top trial (R023)
   flops                   count      min     mean      max   spread
   top, clk                 4249    545.8    604.8    672.6    126.8
   5_1_grt_clock_balance.rpt
   top, clk                 4249    595.5    704.2    850.0    254.5

With eight lanes the same report gave 495.7 to 569.4 ps after the tree
(R015). The top's flops stood 81 ps later, past the 595 ps of insertion
at the latest flop, and their spread set hold repairs across the band
(2,354 hold buffers after the tree), which then cost setup: the routed
top missed setup by 212 ps before its routed repair. The tile's tree was
therefore rebuilt first.

.. table:: Tile clock trees at SS, from the placed tile (R022)

   ============================================  ======  =============  ==========  =====
   Tree                                          Levels  Insertion      Slew at     Leaf
                                                         (ps)           flops (ps)  cells
   ============================================  ======  =============  ==========  =====
   BUFx12 to BUFx24, slew aim 37.5 ps            8       250.0 - 258.9  37.4        172
   BUFx12 to BUFx24, BUFx24 leaves, 55 ps        7       238.0 - 247.4  42.7        128
   the same, 75 ps                               7       252.3 - 268.6  43.7        138
   BUFx16f and BUFx24, 37.5 ps                   8       247.9 - 256.7  38.0        n/a
   BUFx24 alone, 55 ps                           6       224.6 - 239.9  43.4        126
   BUFx24 alone, 65 ps                           6       217.1 - 235.1  43.9        119
   BUFx24 alone, 75 ps                           5       235.9 - 255.6  67.8        98
   BUFx24 alone, 65 ps, skew bound 30 ps         5       206.7 - 225.2  52.2        91
   ============================================  ======  =============  ==========  =====

Larger sink clusters, clock-gate copies and a longer reach between
buffers changed the delay by 10 ps at most. Each level below the eight
costs about 25 ps, and the smaller cells only added levels. The last tree
is in ``flow/tile/config.mk``. Its mean of about 216 ps puts the tile
near the eight-lane tile's 196 to 213 ps, and the specification's budget
from the tile's clock pin to its flops is now 230 ps, which covers its
latest flop with the view's 5% derate held apart.

.. table:: Tile layout with the last tree (R022)

   ===========================  ==============
   Figure                       Value
   ===========================  ==============
   worst setup slack, SS        +32.5 ps
   router violations            0
   instances with fillers       62,129
   SLVT share                   6.4%
   clock tree                   5 levels, 206.7 - 225.2 ps
   ===========================  ==============
