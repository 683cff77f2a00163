.. ======================================================================
.. r047_release.rst  Run of make signoff with release 1.0 withdrawn
.. ======================================================================

============================================
R047 Make Signoff With Release 1.0 Withdrawn
============================================

The top of release 1.0 is laid out with the configuration receiver
before its mend, because the ECOs of 1.1 and 1.2 are made on that routed
top and a new layout of the mended sources did not route (R042). In that
receiver a compute reset clears the acknowledge, the request
synchronizer and the status word, so a STATUS read that the reset falls
into can return a cleared or torn word. The crossing bench fails 48 of
its 194 cases on the copy of the sources that the 1.0 top is built
from, for example:

.. code-block:: text

   acknowledged at C (...) before the reset, but returned ddcc0008 instead of 22330003
   cfg crossing FAIL: 48 of 194 cases

Its sign-off configuration nevertheless passed ``crossings`` on the
reason that the compute side holds the word while its acknowledge is
high, which that receiver does not meet. Release 1.0 was therefore
withdrawn rather than mended (commit 93f4d80):

- ``make`` builds no hand-off of the 1.0 top, only the LEF that the pin
  comparison of 1.1 and 1.2 reads.
- The configuration of the 1.0 top gives the status word no crossing
  entry, and the 20 crossings that sign-off then finds stand in
  ``signoff/pending`` under ``quagga_abw_eco:crossings:unlisted/func``.
- ``make signoff`` runs that configuration at the normal bars only,
  and ``make cfg-crossing`` requires the bench to fail on the 1.0
  receiver.

Commit 93f4d80 was cloned into a new folder with an empty build folder,
and ``make signoff RUN=R047 SIGNOFF_FLAGS=--release`` ran once, in one
piece, from 19:50 (10,681 s, 178 minutes). Its last line read:

.. code-block:: text

   signoff: 38 passed, 0 failed

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS quagga_tile_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_lp: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS quagga_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS quagga_abw_window: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF OPEN quagga_abw_eco (not signed off): 31 passed; open: crossings; not applicable: antenna, rebuilt

The four configurations of releases 1.1 and 1.2 passed at their release
bars, ``lock`` and ``record`` included. The configuration of the 1.0
top, run at the normal bars, reads OPEN on its one pending row:

.. code-block:: text

   OPEN  crossings    3 of 4 items passed, 220 s
           fail unlisted/func: 20 crossings with no [[crossing]] entry: u_cfg_receiver.status_held[3] (clk) to u_apb_regs.prdata[3] (pclk). Mend the design, or list them (drafts in .../signoff/quagga_abw/crossings/unlisted.toml)

2 Figures
=========

Every figure of the tiles and of the three tops equals R046's.
The table gives the main ones from the sign-off reports of this run.

.. table:: Top figures (R047)

   ==========================  ============  ============  ============
   Figure                      1.0           1.1           1.2
   ==========================  ============  ============  ============
   setup at SS                 +10.8 ps      +10.7 ps      +25.5 ps
   hold (worst corner)         +5.1 ps       +5.4 ps       +7.4 ps (FF)
   power, workload at TT       132.65 mW     132.55 mW     120.79 mW
   IR drop                     1.26%         1.26%         1.15%
   cells added, removed        503, 48       472, 213      236, 6,371
   cells moved                 111           6             194
   port-register skew          42.4 ps       42.4 ps       41.8 ps
   ==========================  ============  ============  ============

The 1.2 tile reads 13.088 mW, setup +16.65 ps and hold +10.69 ps, and
the 1.0 tile 14.35 mW, setup +40.6 ps and hold +10.6 ps.

3 Steps
=======

The table gives each step's stage, time and exit status. ``eco-top``
takes the place of ``handoff-top``, and builds the routed 1.0 top for
the ECOs without its hand-off views.

.. table:: Steps of make signoff (R047)

   ================================  =====  ========  ===============
   Step                              Stage  Time (s)  Result
   ================================  =====  ========  ===============
   ``handoff-tile``                  1      134       passed
   ``handoff-tile-lp``               1      233       passed
   ``signoff-tile-lp``               2      1,355     passed
   ``scan-shift-tile-lp``            2      2         passed
   ``arcs-tile-lp``                  2      3         passed
   ``arcs-tile-lp-bad-case``         2      1         passed
   ``insertion-tile-lp``             2      8         passed
   ``signoff-tile``                  2      1,203     passed
   ``scan-shift-tile``               2      2         passed
   ``ci-reset``                      2      5         passed
   ``cfg-crossing``                  2      11        passed
   ``bench-cases``                   2      804       passed
   ``eco-top``                       2      1,613     passed
   ``handoff-window``                2      287       passed
   ``power-eco``                     2      1,878     passed
   ``handoff-power``                 2      38        passed
   ``signoff-power``                 3      2,180     passed
   ``power-share``                   3      2         passed
   ``signoff-window``                3      2,087     passed
   ``signoff-top``                   3      2,229     passed (OPEN)
   ``flat-timing-power``             3      18        passed
   ``flat-timing-power-bad-case``    3      8         passed
   ``flat-timing-report-power``      3      2         passed
   ``scan-shift-power``              3      28        passed
   ``check-floorplan-power``         3      30        passed
   ``check-floorplan-tile-lp``       3      16        passed
   ``views-compare-power``           3      8         passed
   ``power-reset-check``             3      6         passed
   ``power-bench-cases``             3      1,056     passed
   ``flat-timing-window``            3      21        passed
   ``scan-shift-window``             3      34        passed
   ``check-floorplan-window``        3      26        passed
   ``check-floorplan-tile-final``    3      12        passed
   ``check-floorplan-bad-case``      3      0         passed
   ``check-floorplan-top-bad-case``  3      0         passed
   ``views-compare-window``          3      9         passed
   ``window-reset-check``            3      3         passed
   ``window-bench-cases``            3      977       passed
   ================================  =====  ========  ===============

``cfg-crossing`` passed 194 of 194 cases on the sources and on the 1.1
copy, with its six fault cases failing as they must, and the 1.0
receiver failed 48 cases with the expected message. On the mended
sources that last case fails, since the bench then passes. The flat
timing of the 1.2 top gave R046's figures, and
``doc/flat_timing_report.rst`` is regenerated from this run.
``views-compare-power`` read the 1.2 views within 4.1 ps of the routed
netlist at SS and 3.8 ps at FF (integration notes, section 8.2).

4 Not checked
=============

The 1.0 top's hand-off views are no longer written, so their read-back
check and the comparison of its Liberty model with the routed netlist
no longer run. The SLVT share of the 1.2 top is not a sign-off figure.
Counted in the final netlist of this run
(``build/power/quagga_abw/handoff/quagga_abw.v``; taps, fillers, decaps
and macros left out), 1,435 of 44,274 cells are SLVT (3.2%), as in R046.
