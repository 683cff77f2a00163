.. ======================================================================
.. r001_first_synthesis.rst  First synthesis of both levels
.. ======================================================================

==================================
R001, R002 First Synthesis
==================================

Both levels were synthesized at SS against the 1.111 ns clock from the
RTL of commit 98cc7ee, the tile on its own and the top with the tile as a
black box. Registers are kept as written, and the instantiated clock gates
stay.

The cell counts by unit are below. The tile comes to 20,276 cells against
the 26,000 of the plan. With LANES = 8 each multiplier is busy in every
slot cycle, and 4 lanes would take 8 cycles a triple and miss the
throughput, so LANES stays at 8. No logic is added to reach the planned
size. The top comes to 22,237 cells against the 18,000 of the plan,
because every FP32 add and multiply is given two cycles (design review
DR-3), which registers the seven adders of the tree and the softmax in
the middle.

.. table:: Tile cells by unit (R001)

   ===================  ======
   Unit                 Cells
   ===================  ======
   accumulators         5,976
   8 FP32 adders        4,954
   dot unit             3,310
   multipliers          2,895
   write registers      1,185
   drain                640
   operand registers    626
   tile top level       623
   clock-gate wrappers  32
   SRAM wrapper         12
   total                20,276
   ===================  ======

.. table:: Top cells by unit (R002)

   ==========================  ======
   Unit                        Cells
   ==========================  ======
   compute (tree, softmax,     16,593
   scheduler, egress)
   query ingress               1,415
   gradient egress             1,137
   write bus                   828
   key/value ingress           635
   APB registers               406
   configuration receiver      231
   L/D SRAM wrapper            74
   other                       918
   total                       22,237
   ==========================  ======

The tile rows add to 20,253, and the report leaves 23 cells outside any
unit. The tile has 3,379 registers and the top 4,106. An earlier count, on
an earlier revision of the RTL, was 20,885 cells.
