.. ======================================================================
.. r038_tile_new_layout.rst  Release 1.2 tile as a new layout, dropped
.. ======================================================================

==========================================
R038 Release 1.2 Tile as a New Layout
==========================================

The first form of the 1.2 tile (commit cabb4bf) was a new layout of the
patched tile RTL (``eco/tile_power_rtl.patch``, the SRAM's clock gated
by its chip enable, section 3 of R039). Every signal pin was fixed by
name on the layer, with the shape and at the place of the routed 1.0
tile, read from that tile's final DEF, so the pin placer never ran, and
the scan chains were stitched after the first full placement, each
ending at its fixed pin. Power recovery ran after the clock tree
(sizing and threshold flavour by slack, boundary cells held) and again
after routing (threshold swaps on the extracted layout). RVT scan flops
were allowed.

The layout closed in the flow (setup +5.0 ps at SS, hold +13.1 ps at FF,
no router violations, all floorplan items passed), and sign-off's
``slack`` check, run alone on it, gave setup +14.4 ps and hold +13.0 ps.
The pins' LEF equalled 1.0's. It failed the two checks that protect the
top (design review RC-1):

.. table:: The new layout against the 1.0 tile (R038)

   ===============================  ==============  ===================
   Check                            Result          Worst item
   ===============================  ==============  ===================
   insertion at registers, SS       FAIL            min -7.3 ps
   arcs that cost the top, SS       977 of 5,653    ``bc_p[15]`` setup
                                                    +116.8 ps
   ===============================  ==============  ===================

The largest costs were input setup constraints. In the new layout the
register behind ``bc_p[15]`` became an RVT flop, whose hold time, with
the input's hold budget of 0, took three hold buffers (115 ps) between
the pin and the flop. The drain and part outputs were up to 62 ps slower
at 5 fF (``drain_data[47]``, ``part_data[22]``), and the top's worst setup
path starts at a drain output with +10.8 ps. A layout of its own places,
repairs and builds the tree of the boundary anew, so its arcs cannot be
held to 1.0's, whatever recovery leaves out.

A variant with the setup margin of repair lowered from 10 to 0 ps ended
at +6.0 ps with no fewer repair buffers, by an estimate of power on
R035's activity, and was dropped too.

The 1.2 tile was then made as an ECO on the routed 1.0 tile (commit
72f87d0, R039), which keeps its pins, chains, clock tree and boundary.
