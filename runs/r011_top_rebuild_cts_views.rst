.. ======================================================================
.. r011_top_rebuild_cts_views.rst  Top rebuilt on the tile's tree views
.. ======================================================================

====================================
R011 Top Rebuild on Tree Views
====================================

The top was rebuilt in the project's own build folder from commit
bf87b1a, on the views of the tile after its clock tree, as R008 was, with
the fixes since R008 (the tiles' scan-enable driver named apart from its
net, every top stage hashing the views it reads).

.. table:: Top stages on the tile's tree views (R011)

   ============  =========  ========  ========  ========  ========  =====
   Stage         Instances  WNS (ps)  TNS (ps)  Hold SS   Hold FF   SLVT
   ============  =========  ========  ========  ========  ========  =====
   clock tree    43,695     +47.4     0         n/a       n/a       5.4%
   global route  48,669     -80.3     -395.4    +27.9 ps  +5.5 ps   4.2%
   ============  =========  ========  ========  ========  ========  =====

The clock tree balanced both levels better than in R008: the tiles' flops
at 497 to 529 ps, the top's clk flops at 500 to 563 ps, a spread of
65.3 ps over both levels and the latest flop at 562.5 ps, against 100 and
595 ps. The global-route estimate then missed setup by 80.3 ps on a few
endpoints. The detailed route had 273 violations left after 12
iterations and 48 minutes, and the run was stopped there to free the
machine for the ECO of R008, so it reached neither the routed repair nor
a GDS. Whether its clock balance survives routing is open.
