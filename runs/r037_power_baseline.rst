.. ======================================================================
.. r037_power_baseline.rst  Power of release 1.1 by group and unit
.. ======================================================================

=========================================
R037 Power of Release 1.1 Before Recovery
=========================================

Before any change for release 1.2, the power reports of R035's sign-off
were split by group and by unit. The figures are sign-off's own: the
workload run (``test=workload``) simulated on the routed netlist without
cell delays, at TT with extracted parasitics and the 1.111 ns clock.
``scripts/power_breakdown.py`` reads the per-instance table and the
register and clock lists of each run's ``power`` folder and checks that
its rows add up to sign-off's total. No layout or sign-off was run for
this record.

1 Tile
======

The tile draws 14.35 mW. The SRAM counts with the 4.0 mW that the
specification states for it and with the 2.60 mW of its Liberty view,
both fixed, so 7.75 mW is the tile's own logic. The table gives the
groups.

.. table:: Tile power by group (R035, mW)

   ===============  ======  ========  =========  =======  =====  =====
   Group            Cells   Internal  Switching  Leakage  Total  Share
   ===============  ======  ========  =========  =======  =====  =====
   clock tree       108     0.446     0.496      0.0011   0.942  6.6%
   clock gates      34      0.039     0.020      0.0001   0.059  0.4%
   registers        3,897   2.156     0.449      0.0111   2.616  18.2%
   combinational    58,089  1.689     2.421      0.0280   4.138  28.8%
   SRAM, Liberty    1       2.423     0.045      0.1289   2.597  18.1%
   SRAM, stated                                           4.000  27.9%
   ===============  ======  ========  =========  =======  =====  =====

By unit, the logic of the accumulators (``u_accum``, 2.75 mW) and of the
multiplier lanes (``u_mul``, 2.29 mW) leads, then the dot unit
(``u_dot``, 1.07 mW) and the operand registers (``u_operand``, 0.52 mW).
Cells of the flow come next: the setup repair buffers (1,150 cells,
0.50 mW), the clock root (0.24 mW), hold buffers (0.08 mW) and pin
buffers (0.07 mW). Leakage is 0.17 mW, of which the SRAM's is 0.13 mW.

The registers' share is almost all the clock pin's internal power of
3,790 SDFHx1 LVT flops. Every pipeline register already sits behind a
clock gate enabled by its stage's valid bit and the stall, and in the
workload those gates pass 54% of the clock edges, while the data bits
toggle on about 20% of the edges that reach them. No register is clocked
for data that nobody reads, so the report names no RTL cause, and the
tile of release 1.2 keeps the RTL of release 1.0.

Each share has its lever:

- Combinational logic (4.14 mW): smaller cells and RVT cells on internal
  paths with setup slack, and fewer repair buffers. On the routed
  layout, swapping every LVT and SLVT logic cell to RVT lowers the
  estimate by 0.31 mW, which bounds what threshold alone can give.
- Registers (2.62 mW): RVT scan flops off the critical paths, at most
  0.15 mW by the same estimate.
- Clock tree (0.94 mW): the 107 BUFx24 buffers. A tree of BUFx12f
  buffers of the same shape would save 0.20 mW by estimate, but the
  tile's insertion delay must stay within 5 ps of release 1.0's at SS
  and FF (design review RC-1), and a weaker tree is slower.
- Leakage: negligible at TT.

2 Top
=====

The top draws 132.5 mW. Of that, the eight tiles count with 14.35 mW
each and the 256x64 SRAM with its stated 1.5 mW, which leaves 16.23 mW
as the top's own share, the SRAM's Liberty power of 2.57 mW included.

.. table:: Top power by group (R035, mW)

   ===============  =======  ========  =========  =======  =====
   Group            Cells    Internal  Switching  Leakage  Total
   ===============  =======  ========  =========  =======  =====
   clock tree       347      0.966     0.914      0.0022   1.883
   clock gates      67       0.055     0.064      0.0003   0.120
   registers        4,484    2.031     0.361      0.0139   2.406
   combinational    166,434  3.564     5.653      0.0522   9.269
   SRAM, Liberty    1        2.421     0.018      0.1289   2.568
   ===============  =======  ========  =========  =======  =====

Buffers that the flow added lead the top's own share: slew and wire
length repair on the long wires across the block (6,704 load_slew and
341 max_length buffers, 3.01 mW), setup repair (7,618 rebuffer and 781
wire buffers, 2.27 mW) and hold repair (8,809 hold buffers, 0.90 mW).
The compute unit's own logic (``u_compute``, 4.72 mW with its clock
leaves), the clock root (0.91 mW), the load ingress (0.43 mW), the
write bus (0.32 mW) and the pin buffers (0.31 mW) follow.

The levers of the top's ECO answer these: smaller or RVT buffers where
the slack and slew allow it, hold buffers that the new timing no longer
needs taken out, and threshold swaps in the compute unit's logic.

3 Commands
==========

The tables above come from these commands on R035's sign-off folders.
The second also computes the top's own share against its goal of
14.8 mW and fails, as it must for release 1.1.

.. code-block:: text

   scripts/power_breakdown.py build/signoff/quagga_tile
   scripts/power_breakdown.py build/signoff/quagga_abw_window \
       --tiles build/signoff/quagga_tile --own-max 14.8
   ...
   top's own share 16.230 mW (at most 14.800)
   power_breakdown: FAIL top's own share over its goal
