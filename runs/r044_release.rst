.. ======================================================================
.. r044_release.rst  Release run of the mended 1.2, make signoff
.. ======================================================================

==============================================
R044 Release Run of 1.2 With the Mended Receiver
==============================================

Commit e6a956f was cloned into a new folder with an empty build folder,
and ``make signoff RUN=R044 SIGNOFF_FLAGS=--release`` ran once, in one
piece, from 09:26 (8,342 s, 139 minutes). It built the 1.0 tile and top
as released, the window ECO of 1.1 with the mended receiver, the 1.2
tile and the power ECO of 1.2, ran the sign-off command with its
release bars on both tiles and the three tops, and ran the project's
checks. Its last line read:

.. code-block:: text

   signoff: 37 passed, 1 failed (failed: signoff-power)

Four of the five sign-offs passed. The 1.2 top failed one goal of its
own configuration, the setup slack of +10 ps at SS, with +5.8 ps. Every
other check of it passed, the limits' slack of at least 0 included, and
``record`` found every figure within 2% of ``runs/signoff.csv``.
Release 1.2 is therefore not released by this run.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS quagga_tile_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL quagga_abw_lp (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
           fail setup_slack_ns: 0.00581 (at least 0.01)
   SIGNOFF PASS quagga_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_window: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS quagga_abw_eco: 32 passed; not applicable: antenna, rebuilt

``lock`` ran at every level, since the clone stood beside the locked
limits, and passed.

2 Figures
=========

The table gives the main figures of each top configuration from the
sign-off reports of this run.

.. table:: Top figures (R044)

   ==========================  ============  ============  ============
   Figure                      1.0           1.1           1.2
   ==========================  ============  ============  ============
   setup at SS                 +10.8 ps      +10.7 ps      +5.8 ps
   hold (worst corner)         +5.1 ps       +5.4 ps       +7.0 ps (FF)
   power, workload at TT       132.65 mW     132.55 mW     120.77 mW
   the top's own share         n/a           n/a           14.57 mW
   IR drop                     1.26%         1.26%         1.15%
   cells added, removed        503, 48       472, 213      292, 6,371
   cells moved                 111           6             417
   registers                   4,436         4,484         4,484
   mean clk arrival, SS        497.9 ps      498.3 ps      497.5 ps
   port-register skew          42.4 ps       42.4 ps       42.5 ps
   mutants, all and control    93.3, 100%    93.3, 100%    93.3, 100%
   ==========================  ============  ============  ============

The 1.0 figures equal those of R041, since its layout is the released
one. The 1.2 tile gave R039's figures again (13.088 mW, setup
+16.65 ps, hold +10.69 ps). The top of 1.2 is 0.04 mW under R040 and
keeps the goals of power (121.9 mW), own share (14.8 mW), hold (+5 ps)
and the bounds on its changes.

3 The setup miss
================

Sign-off's worst setup path of the 1.2 top runs from ``u_tile5``'s
``drain_data[51]`` to ``u_gr_egress.g_slot[1].slot_word[51]``, through
five buffers on the long wire and a chain of six BUFx2 cells with loads
under 1 fF:

.. code-block:: text

   0.3912    0.7145 v u_tile5/drain_data[51] (quagga_tile)
   ...
   0.0449    1.1980 v rebuffer2188/Y (BUFx2_ASAP7_75t_R)
   ...
   0.0472    1.3789 v rebuffer10043/Y (BUFx2_ASAP7_75t_R)
   0.0746    1.4534 v remap25726/Y (OR4x2_ASAP7_75t_SL)
                                        0.0058   slack (MET)

The power ECO's own timer read the same path above +19.4 ps, outside
its sizing margin of 20 ps, and its worst path at +8.0 ps
(``u_tile5/wb_data[253]``). Its repair used all five rounds, the fourth
of which routed setup to -7.8 ps. Commit d625370 raises the ECO's setup
margin to 30 ps, and R045 runs the power ECO again on this build.

4 Steps
=======

The table gives each step's stage, time and exit status.

.. table:: Steps of make signoff (R044)

   ================================  =====  ========  ===============
   Step                              Stage  Time (s)  Result
   ================================  =====  ========  ===============
   ``handoff-tile``                  1      90        passed
   ``handoff-tile-lp``               1      119       passed
   ``signoff-tile-lp``               2      1,140     passed
   ``scan-shift-tile-lp``            2      2         passed
   ``arcs-tile-lp``                  2      3         passed
   ``arcs-tile-lp-bad-case``         2      2         passed
   ``insertion-tile-lp``             2      6         passed
   ``signoff-tile``                  2      1,105     passed
   ``scan-shift-tile``               2      2         passed
   ``ci-reset``                      2      3         passed
   ``cfg-crossing``                  2      10        passed
   ``bench-cases``                   2      682       passed
   ``handoff-top``                   2      1,326     passed
   ``handoff-window``                2      261       passed
   ``power-eco``                     2      1,700     passed
   ``handoff-power``                 2      24        passed
   ``signoff-power``                 3      1,651     failed (exit 2)
   ``power-share``                   3      1         passed
   ``signoff-window``                3      1,593     passed
   ``signoff-top``                   3      1,577     passed
   ``flat-timing-power``             3      11        passed
   ``flat-timing-power-bad-case``    3      7         passed
   ``flat-timing-report-power``      3      1         passed
   ``scan-shift-power``              3      19        passed
   ``check-floorplan-power``         3      18        passed
   ``check-floorplan-tile-lp``       3      9         passed
   ``views-compare-power``           3      6         passed
   ``power-reset-check``             3      3         passed
   ``power-bench-cases``             3      684       passed
   ``flat-timing-window``            3      13        passed
   ``scan-shift-window``             3      21        passed
   ``check-floorplan-window``        3      18        passed
   ``check-floorplan-tile-final``    3      9         passed
   ``check-floorplan-bad-case``      3      1         passed
   ``check-floorplan-top-bad-case``  3      0         passed
   ``views-compare-window``          3      8         passed
   ``window-reset-check``            3      4         passed
   ``window-bench-cases``            3      689       passed
   ================================  =====  ========  ===============

The crossing check ``cfg-crossing`` passed 194 of 194 cases on the
sources and on the 1.1 copy, with its six fault cases failing as they
must. The flat timing of the 1.2 top (``doc/flat_timing_report.rst``)
passed at SS and FF, with the worst setup at +0.7 ps and hold at
+12.8 ps and +12.1 ps.

5 Not checked
=============

The SLVT share of the 1.2 top is not a sign-off figure. Counted in the
final netlist of this run (taps, fillers and decaps left out), 1,435 of
44,330 cells are SLVT (3.2%).
