.. ======================================================================
.. r046_release.rst  Release run of 1.2, make signoff
.. ======================================================================

======================
R046 Release Run of 1.2
======================

Commit 6016eb3 was cloned into a new folder with an empty build folder,
and ``make signoff RUN=R046 SIGNOFF_FLAGS=--release`` ran once, in one
piece, from 14:32 (9,010 s, 150 minutes). The build inputs of 6016eb3
are those of d625370, the commit that set the power ECO's setup margin
to 30 ps. The run built the 1.0 tile and top as released, the window
ECO of 1.1 with the mended configuration receiver, the 1.2 tile and the
power ECO of 1.2, ran the sign-off command with its release bars on
both tiles and the three tops, and ran the project's checks. Its last
line read:

.. code-block:: text

   signoff: 38 passed, 0 failed

All five sign-offs passed at their release bars, ``lock`` and
``record`` included at every level, so release 1.2 is released by this
run, with build inputs d625370.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS quagga_tile_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_lp: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS quagga_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_window: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS quagga_abw_eco: 32 passed; not applicable: antenna, rebuilt

2 Figures
=========

The table gives the main figures of each top configuration from the
sign-off reports of this run.

.. table:: Top figures (R046)

   ==========================  ============  ============  ============
   Figure                      1.0           1.1           1.2
   ==========================  ============  ============  ============
   setup at SS                 +10.8 ps      +10.7 ps      +25.5 ps
   hold (worst corner)         +5.1 ps       +5.4 ps       +7.4 ps (FF)
   power, workload at TT       132.65 mW     132.55 mW     120.79 mW
   the top's own share         n/a           n/a           14.58 mW
   IR drop                     1.26%         1.26%         1.15%
   cells added, removed        503, 48       472, 213      236, 6,371
   cells moved                 111           6             194
   registers                   4,436         4,484         4,484
   mean clk arrival, SS        497.9 ps      498.3 ps      498.2 ps
   port-register skew          42.4 ps       42.4 ps       41.8 ps
   mutants, all and control    93.3, 100%    93.3, 100%    93.3, 100%
   ==========================  ============  ============  ============

The 1.0 and 1.1 figures equal those of R044, and the 1.2 tile gave
R039's figures again (13.088 mW, setup +16.65 ps, hold +10.69 ps). The
1.2 top gave the figures of R045 (setup +25.5 ps, hold +7.4 ps,
120.79 mW), now in one run with every check, and keeps its goals of
setup (+10 ps), hold (+5 ps), power (121.9 mW), own share (14.8 mW) and
the bounds on its changes.

Sign-off's worst setup path of the 1.2 top at SS runs from ``u_tile5``
to ``u_gr_egress.g_slot[1].slot_word[10]`` (+25.5 ps). The power ECO's
own timer ended at +20.5 ps. The worst hold path at FF runs from the
port ``kv_data[68]`` to ``u_kv_ingress.port_data[68]`` (+7.4 ps).

3 Steps
=======

The table gives each step's stage, time and exit status.

.. table:: Steps of make signoff (R046)

   ================================  =====  ========  ===============
   Step                              Stage  Time (s)  Result
   ================================  =====  ========  ===============
   ``handoff-tile``                  1      85        passed
   ``handoff-tile-lp``               1      121       passed
   ``signoff-tile-lp``               2      1,133     passed
   ``scan-shift-tile-lp``            2      2         passed
   ``arcs-tile-lp``                  2      3         passed
   ``arcs-tile-lp-bad-case``         2      1         passed
   ``insertion-tile-lp``             2      5         passed
   ``signoff-tile``                  2      1,110     passed
   ``scan-shift-tile``               2      2         passed
   ``ci-reset``                      2      4         passed
   ``cfg-crossing``                  2      9         passed
   ``bench-cases``                   2      721       passed
   ``handoff-top``                   2      1,364     passed
   ``handoff-window``                2      254       passed
   ``power-eco``                     2      1,577     passed
   ``handoff-power``                 2      28        passed
   ``signoff-power``                 3      1,929     passed
   ``power-share``                   3      1         passed
   ``signoff-window``                3      1,887     passed
   ``signoff-top``                   3      1,764     passed
   ``flat-timing-power``             3      12        passed
   ``flat-timing-power-bad-case``    3      6         passed
   ``flat-timing-report-power``      3      1         passed
   ``scan-shift-power``              3      25        passed
   ``check-floorplan-power``         3      21        passed
   ``check-floorplan-tile-lp``       3      11        passed
   ``views-compare-power``           3      7         passed
   ``power-reset-check``             3      5         passed
   ``power-bench-cases``             3      838       passed
   ``flat-timing-window``            3      16        passed
   ``scan-shift-window``             3      25        passed
   ``check-floorplan-window``        3      21        passed
   ``check-floorplan-tile-final``    3      10        passed
   ``check-floorplan-bad-case``      3      1         passed
   ``check-floorplan-top-bad-case``  3      0         passed
   ``views-compare-window``          3      8         passed
   ``window-reset-check``            3      4         passed
   ``window-bench-cases``            3      839       passed
   ================================  =====  ========  ===============

The crossing check ``cfg-crossing`` passed 194 of 194 cases on the
sources and on the 1.1 copy, with its six fault cases failing as they
must. The flat timing of the 1.2 top (``doc/flat_timing_report.rst``)
passed at SS and FF, with the worst setup at +0.7 ps inside
``u_tile5`` and hold at +13.0 ps and +12.1 ps, the worst broadcast
setup at +32.8 ps and clock insertion up to 563.2 ps at SS. The picture
``doc/images/quagga_abw_lp_layout.png`` is of this run's 1.2 top.

4 Not checked
=============

The SLVT share of the 1.2 top is not a sign-off figure. Counted in the
final netlist of this run (``build/power/quagga_abw/handoff/quagga_abw.v``;
taps, fillers and decaps left out), 1,435 of 44,274 cells are SLVT
(3.2%).
