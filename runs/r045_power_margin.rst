.. ======================================================================
.. r045_power_margin.rst  Power ECO with a setup margin of 30 ps
.. ======================================================================

=========================================
R045 Power ECO With a Setup Margin of 30 ps
=========================================

Commit d625370 raises the power ECO's setup margin from 20 ps to 30 ps,
after R044's 1.2 top missed its setup goal of +10 ps with +5.8 ps. The
run took a fresh clone of d625370, copied the tiles, the 1.0 top and
the 1.1 top of R044 into its build folder, and ran ``make
handoff-power`` (only the power ECO and its hand-off ran again), then
sign-off of the 1.2 top. This is not a release run.

The ECO ended at +20.2 ps of setup at SS by its own timer (R044: +8.0),
with 236 cells added against 292. Its first sign-off ran without the
1.2 tile's sign-off report, which the copy had left out, so ``power``,
``ir``, ``levels`` and the power goal could not run:

.. code-block:: text

   ERROR power        0 of 1 items passed
           error run: macro.report: there is no file build/signoff/quagga_tile_lp/report.json
   SIGNOFF FAIL quagga_abw_lp (not signed off): 27 passed; failed: power, ir, levels, goals, record

Every other check of that run passed, with setup +25.5 ps and hold
+7.4 ps. With the tile's report copied in, ``--only
slack,power,ir,levels,goals`` then gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   ERROR goals        3 of 8 items passed
   figures: power_mw=120.79 period_ns=1.111 setup_slack_ns=0.025542 hold_slack_ns=0.007448

The goals of power, setup and hold passed. The five others are the
bounds on the ECO's changes and the throughput, which that partial run
does not measure, so they read as errors there. The 1.2 top of d625370
is therefore not signed off in one run. Its flat timing, scan shift,
floorplan check and Liberty comparison passed on this build, and the
flat timing's worst setup at SS stays +0.7 ps inside ``u_tile5``.
A release run of d625370 is still to be made.
