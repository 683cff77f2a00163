.. ======================================================================
.. r009_top_rebuild.rst  Top rebuilt on the routed tile's views
.. ======================================================================

==============================
R009 Top on Routed Tile Views
==============================

The top was rebuilt in the project's own build folder from the scripts of
commit 896ed77, on the views of the routed and signed-off tile (R005,
R007) in place of the views of the tile after its clock tree that R008
used. The one script change against R008 renames the instance that
drives the tiles' scan-enable branch to ``scan_enable_tiles_driver``,
since an instance and a net of one name stopped the sign-off command's
netlist reader on R008 (rtl, structure, crossings, equiv, power and ir
ended in errors there).

.. figure:: ../doc/images/quagga_abw_placed.png
   :width: 480

   The top after detailed placement (R009).

.. table:: Top stages on the routed tile's views (R009)

   ============  =========  ========  =========  ========  ========  =====
   Stage         Instances  WNS (ps)  TNS (ps)   Hold SS   Hold FF   SLVT
   ============  =========  ========  =========  ========  ========  =====
   global place  35,748     -247.2    -6,614.8   n/a       n/a       6.8%
   placement     39,740     +61.8     0          n/a       n/a       4.8%
   clock tree    44,427     +2.6      0          +19.4 ps  +10.0 ps  8.8%
   global route  52,044     -109.8    -11,233.2  +22.0 ps  -16.9 ps  6.6%
   ============  =========  ========  =========  ========  ========  =====

Placement meets the clock with 61.8 ps in hand at SS, with scan flops and
clock gates in, which closes the placement target on the final
floorplan. The clock tree does not hold the insertion bound on these
views: the tiles' pins are reached at 354 to 438 ps and their flops at
572 to 661 ps, against 595 ps, and the top's clk flops spread from 551 to
646 ps. ``u_tile5`` is fed 40 to 80 ps later than the other tiles. With
the views of R008 the same scripts placed the latest flop at 584 ps. The
global-route estimate then reads 110 ps of setup miss and 17 ps of hold
miss at FF.

Routing did not close on these views. The detailed route ended with
no violations, but the repair on the extracted routes started from
-209.6 ps of setup and 2,081 pins over their limits, and its rounds left
1,145 router violations, short circuits among them, which the final
extraction refused:

.. code-block:: text

   [INFO RCX-0911] Round 7 kept: setup slack -209.565, total -4720.281,
                   hold slack 6.768, pins at or over limits 2081.
   [WARNING DRT-9910] 1145 violations are left after 6 rounds; this call
                   does not close the route.
   [ERROR RCX-0577] 394 faults of the layout; no parasitics are kept.

The likely cause is the clock tree on these views, which placed the
tiles' flops up to 80 ps later than on the views of R008; the setup miss
after extraction was not traced path by path. The rebuild that followed takes the views of the tile after
its clock tree, as R008 did. The stage hashes of the top did not cover
the tile's views, so a change of views left the placed stages standing;
every top stage now hashes the views it reads.
