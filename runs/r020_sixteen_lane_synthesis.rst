.. ======================================================================
.. r020_sixteen_lane_synthesis.rst  Synthesis with sixteen lanes a tile
.. ======================================================================

==========================================
R020, R021 Synthesis with Sixteen Lanes
==========================================

Both levels were synthesized at SS against the 1.111 ns clock from the
RTL of commit 2c583bf, which moves the tile to LANES = 16 and the block to
one triple every 2 cycles. The tile came to 20,276 cells with eight lanes
(R001), 22% under the 26,000 of the plan. With sixteen lanes it comes to
24,424 cells, 6% under the plan and inside the tenth that the plan
allows, so nothing is padded or cut.

.. table:: Tile cells by unit (R020, against R001)

   =================================================  =======  ======
   Unit                                               R001     R020
   =================================================  =======  ======
   multipliers, product and held registers            2,895    6,025
   accumulator banks and operand register             5,976    6,032
   8 FP32 accumulate adders                           4,955    5,690
   dot unit                                           3,310    3,600
   write registers                                    1,185    1,188
   drain                                              640      638
   operand registers                                  626      633
   tile top level and clock-gate wrappers             655      597
   SRAM wrapper                                       12       21
   total                                              20,276   24,424
   =================================================  =======  ======

The multipliers double and gain a register that holds the dp products for
a cycle. The adders grow by the bypass multiplexer in front of each
operand. The tile has 3,897 registers (3,379 in R001).

The top comes to 23,617 cells against 22,896 before the change. Its
units are those of R002. The scheduler's record pipeline is longer by
seven stages, since phase B now follows phase A by 13 slots of 2 cycles,
and the softmax gains a P output register and a mask register so that
no register serves two steps of one triple.

.. table:: Top cells by unit (R021)

   ====================================  ======
   Unit                                  Cells
   ====================================  ======
   reduction tree, 7 FP32 adders         8,608
   softmax with exp2, 2 FP32 adders      7,539
   and 3 FP32 multipliers
   query ingress                         1,419
   gradient egress                       1,127
   scheduler                             898
   write bus                             829
   score-gradient egress                 753
   key/value ingress                     636
   APB registers                         386
   configuration receiver                238
   broadcast                             64
   L/D SRAM wrapper                      74
   block state, reset pipelines          30
   top level, compute wrapper and        1,015
   clock-gate wrappers
   total                                 23,617
   ====================================  ======

The unit figures add each module's own cells to those of the adders and
multipliers it holds, from the synthesis report ``cells_by_module.rpt``.
The top has 4,436 registers. It stays above the 18,000 of the plan for
the cause given in R001: every FP32 add and multiply takes two cycles.

.. table:: Synthesis figures

   =====  ===========  ======  =========  ===========  =========
   Run    Level        Cells   Registers  Worst slack  TNS
   =====  ===========  ======  =========  ===========  =========
   R001   quagga_tile  20,276  3,379      -74.0 ps     -11.46 ns
   R020   quagga_tile  24,424  3,897      -56.6 ps     -9.40 ns
   R002   quagga_abw   22,237  4,106      -79 ps       -20.37 ns
   R021   quagga_abw   23,617  4,436      -60.3 ps     -6.44 ns
   =====  ===========  ======  =========  ===========  =========

The slacks are by ideal clocks and fan-out wires before any repair, so
they only rank paths. The tile's worst paths run from the lane selects
through the multipliers and through the dot unit's sum, and the top's
through the first stages of its FP32 units, whose arithmetic is
unchanged.
