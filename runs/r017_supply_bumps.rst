.. ======================================================================
.. r017_supply_bumps.rst  IR drop of the top against its bump grid
.. ======================================================================

=================================
R017 Supply Bumps and IR Drop
=================================

Sign-off's ``ir`` check ran alone (``--only ir``, two threads, about 11
minutes each) on the ECO result of R012, with the tiles at their own
12.83 mW, for three bump grids written by ``scripts/bump_points.py``.

.. table:: Static drop on the top for three bump grids (R017)

   =========================  ======  ===============  ===============  ===================
   Grid                       Bumps   VDD              VSS              Worst place
   =========================  ======  ===============  ===============  ===================
   50 um, whole pitches in    7 x 6   2.31% (R013)     2.18%            ``u_tile7`` centre
   50 um, half pitch in       8 x 7   2.45%            2.26%            ``u_tile5`` centre
   43.2 um, half pitch in     9 x 8   1.52%            1.62%            ``u_tile4`` centre
   =========================  ======  ===============  ===============  ===================

The first grid left a whole pitch bare along the north and south edges.
Covering the die did not help, because each bump was moved sideways onto
the nearest M9 strap of its net, whose pitch is 21.6 um, and so the bump
columns stood 43 to 65 um apart. The worst drop sat in the middle of the
65 um gaps: cells in the channel under ``u_tile5`` read 12.8 mV of the
17.2 mV at the tile's centre, so the drop was in the top's mesh, not in
the tile. At twice the strap pitch, 43.2 um, every bump stands over a
strap of its own net, the columns are even, and both rails pass with
0.7 points to spare:

.. code-block:: text

   PASS  drop/VDD: 1.5197 % (at most 2.2), 10.6 mV at u_tile4 (49.896, 281.157)
   PASS  drop/VSS: 1.6151 % (at most 2.2), 11.3 mV at u_tile4 (49.896, 280.773)

The grid is now the script's default and stands in
``signoff/quagga_abw.toml``. The straps are the same in every top built
from these scripts, so the points hold for the rebuilt top as well.
