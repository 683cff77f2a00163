.. ======================================================================
.. r041_release.rst  Release 1.2, make signoff from a fresh checkout
.. ======================================================================

===================================
R041 Release 1.2 From a Clean Clone
===================================

Commit 06ff3b8 was cloned into a new folder with an empty build folder,
and ``make signoff RUN=R041 SIGNOFF_FLAGS=--release`` ran once, in one
piece, from 19:40 to 22:15 (154 minutes 58 seconds). It built the tile and the top of
release 1.0 from their sources to GDS, the top through its timing ECO,
the window ECO of release 1.1 on that top, the 1.2 tile as an ECO on the
1.0 tile and the power ECO of release 1.2 on the 1.1 top; ran the
sign-off command with its release bars on both tiles and on the three
tops; and ran the project's checks. All five sign-off runs gave
SIGNOFF PASS with their release bars. Its last line read:

.. code-block:: text

   signoff: 36 passed, 1 failed (failed: window-bench-cases)

One step failed: ``window-bench-cases``, a check of release 1.1. The
copy of the repository on which it runs took every fault case in
``eco/cases``, and since release 1.2 that folder also holds
``tile_bench_sram_gate_read_only.sed``, which changes the 1.2 tile's
SRAM wrapper. The 1.1 copy holds the 1.0 tile, so the sed changed
nothing, and the script stopped on it, as it must, after the other 30
cases had been caught. Commit 7c22504 gives that copy only the 1.1 case;
on the build of R040 ``make window-bench-cases`` then caught 30 of 30.
The release run has not been repeated on commit 7c22504.

The clone stood in a folder where the sign-off command finds no copy of
the locked limits, so ``lock`` read not applicable at every level, as in
the second start of R035. ``signoff lock`` in the working repository
passed on commit 7c22504, whose locked files equal 06ff3b8's. Both ECO
layouts of release 1.2 came out bit for bit equal to R040's (the final
DEF and netlist of the top have the same checksums).

1 Steps
=======

The steps ran in three stages. The table gives each step's time and
exit status.

.. table:: Steps of make signoff (R041)

   ================================  =====  ========  ===============
   Step                              Stage  Time (s)  Result         
   ================================  =====  ========  ===============
   ``handoff-tile``                  1      100       passed
   ``handoff-tile-lp``               1      172       passed
   ``signoff-tile-lp``               2      1,167     passed
   ``scan-shift-tile-lp``            2      2         passed
   ``arcs-tile-lp``                  2      2         passed
   ``arcs-tile-lp-bad-case``         2      1         passed
   ``insertion-tile-lp``             2      5         passed
   ``signoff-tile``                  2      1,204     passed
   ``scan-shift-tile``               2      3         passed
   ``ci-reset``                      2      5         passed
   ``bench-cases``                   2      786       passed
   ``handoff-top``                   2      1,399     passed
   ``handoff-window``                2      265       passed
   ``power-eco``                     2      1,658     passed
   ``handoff-power``                 2      29        passed
   ``signoff-power``                 3      1,902     passed
   ``power-share``                   3      1         passed
   ``signoff-window``                3      1,907     passed
   ``signoff-top``                   3      1,864     passed
   ``flat-timing-power``             3      16        passed
   ``flat-timing-power-bad-case``    3      7         passed
   ``flat-timing-report-power``      3      1         passed
   ``scan-shift-power``              3      26        passed
   ``check-floorplan-power``         3      20        passed
   ``check-floorplan-tile-lp``       3      11        passed
   ``views-compare-power``           3      7         passed
   ``power-reset-check``             3      3         passed
   ``power-bench-cases``             3      813       passed
   ``flat-timing-window``            3      17        passed
   ``scan-shift-window``             3      22        passed
   ``check-floorplan-window``        3      19        passed
   ``check-floorplan-tile-final``    3      10        passed
   ``check-floorplan-bad-case``      3      0         passed
   ``check-floorplan-top-bad-case``  3      0         passed
   ``views-compare-window``          3      8         passed
   ``window-reset-check``            3      4         passed
   ``window-bench-cases``            3      678       failed (exit 2)
   ================================  =====  ========  ===============

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS quagga_tile_lp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_lp: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS quagga_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_window: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS quagga_abw_eco: 31 passed; not applicable: lock, antenna, rebuilt

Each 1.2 level gave the figures of its own run: the tile 13.088 mW,
setup +16.65 ps and hold +10.69 ps (R039), the top 120.81 mW, setup
+16.9 ps and hold +7.8 ps (R040). ``record`` compared each level's
figures with ``runs/signoff.csv`` and passed: 17 figures of the 1.2
top, 15 of the 1.2 tile and 15 of the 1.0 tile. ``make power-share``
found the top's own share at 14.606 mW against 14.8. The configurations of release 1.0 (``quagga_tile``,
``quagga_abw_eco``) and 1.1 (``quagga_abw_window``) passed on the same
build, ``record`` included (15, 16 and 17 figures).
